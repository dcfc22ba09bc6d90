# Run-end checks

# Name the checks that end this stage's run; a placement has no clock tree yet, so its limits are not judged
check_run $::env(RUN_CHECKS)
