# Setup repair after global placement
# Both corners are loaded, so repair works against the worse of SS and FF. Hold is
# repaired once the clock tree gives real arrivals.
estimate_parasitics -placement
repair_timing_helper -setup
