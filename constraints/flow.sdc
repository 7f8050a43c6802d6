# Barbtail-DPA constraints for the implementation flow (ps, fF)
# The functional constraints with the scan enable left free, so that repair also
# sees the scan shift paths (scan output to scan input) and fixes their hold.
# Sign-off reads func.sdc and shift.sdc, which hold scan_en by case analysis.
set ::scan_enable_free 1
source [file join $::env(CONSTRAINTS_DIR) func.sdc]

# Scan enable
# In functional operation scan_en is a constant, and in shift mode sign-off times it
# against the 10 ns shift clock. The flow therefore only buffers its fanout, and the
# delay below exists so that the port counts as constrained.
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]
