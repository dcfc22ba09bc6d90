# Run-end checks of the stages after placement

# Let two messages pass. STA-1122: the kit's fast RVT library of simple cells, a later release than the slow one,
# gives XNOR2x2, XOR2x1 and XOR2x2 one arc group that the slow library lacks, and the timer skips that group.
# STA-1556: the run-end checks name no scene, and take the first of each mode, while the stage's own reports name
# every scene. The stages' own commands name their scene, and their logs hold no STA-1556 since release 1.6.
# A stage may name more in RUN_ALLOW.
set allowed {STA-1122 STA-1556}
if {[info exists ::env(RUN_ALLOW)]} {
    lappend allowed {*}$::env(RUN_ALLOW)
}
check_run -allow $allowed $::env(RUN_CHECKS)
