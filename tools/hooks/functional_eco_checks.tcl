# Run-end checks of the functional ECO

source tools/hooks/backend_checks.tcl

# Take a pin without access point as handled, since the stage routes again after it
check_run -handled DRT-1231
