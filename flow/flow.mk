# Physical flow of barbtail_dpa, run from the repository root (make -f flow/flow.mk TARGET)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/barbtail_dpa/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform assigns
# DONT_USE_CELLS unconditionally, which only the command line overrides.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-elapsed flow-constraints ci-place ci-early ci-floorplan ci-flow

# Stages, each restarting from the database of the one before
flow-synth:
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-route: flow-cts
	$(ORFS) route

# Fill, GDS and the final report
flow-final: flow-route
	$(ORFS) finish

flow-elapsed:
	$(ORFS) elapsed

# Constraints changed after synthesis: read them again into the synthesized database
flow-constraints:
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Continuous integration: placement, early sign-off and the floorplan check
ci-place:
	FLOW_TIMING_REPORT=0 $(MAKE) --no-print-directory -f flow/flow.mk flow-place flow-elapsed

ci-early: ci-place
	signoff run signoff/barbtail_dpa.toml --early $(FLOW_RESULTS)/3_place.odb \
		--out build/signoff_early -j $(FLOW_CORES)

ci-floorplan: ci-place
	CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_splash -exit scripts/check_floorplan.tcl

ci-flow: ci-place ci-early ci-floorplan
