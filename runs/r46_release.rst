r46 to r49: release 1.2
========================

Release 1.2 keeps the layout of release 1.1 and changes the testbench
(runs/r44_testbench_contexts.rst). These runs sign it off.

r46: the whole run on the layout of r40
---------------------------------------

``signoff run signoff/ingress_edge.toml -j 8 --record`` at commit 32c9033, on the layout that the
flow rebuilt from commit 931486e (the same final DEF and netlist as run r40), took 19 min 22 s and
ended::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ingress_edge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 39 figures to runs/signoff.csv. Against the record of run r41 only two were new, the
in-flight counts after the build-ups (``bench_flow_count_settled_2beat`` 76 and
``bench_flow_count_settled_1beat`` 142), which release 1.1 could not record. Every figure that r41
recorded came out the same, since the layout is the same.

==========================================  ==================  ==================
figure                                      r41 (release 1.1)   r46 (release 1.2)
==========================================  ==================  ==================
setup, functional, SS                       +67.6 ps            +67.6 ps
hold, functional, FF                        +10.0 ps            +10.0 ps
hold, shift, FF                             +5.9 ps             +5.9 ps
power, workload (estimate)                  68.0 mW             68.0 mW
IR drop (estimate)                          1.39%               1.39%
coverage, lines and branches                not measured        99.49% and 99.51%
mutants, all and control                    not measured        29 of 30, 19 of 20
in-flight counts after the build-ups        76 and 142, failed  76 and 142, passed
==========================================  ==================  ==================

r47: clean rebuild
------------------

Commit 1822ddf was cloned into a new folder with ``build/`` linked to an empty folder, and
``make signoff`` ran the flow to GDS, the whole sign-off run, the project's own checks and the
views. It took 25 min 0 s and ended with exit 0::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock skew (slow): PASS
    clock skew (fast): PASS
    scan shift: PASS, 16 chains
    four-state: PASS
    clock phase: PASS
    floorplan check: PASS
    view pins: PASS
    view timing (func, slow): PASS
    view timing (shift, fast): PASS

The synthesized netlist, the final netlist and the final DEF equal those of run r40 byte for
byte (md5 d5ccac6a..., dec1a3c3... and adc5434c...). Every view equals that of release 1.1's
clean rebuild r42 byte for byte, except the GDS. The GDS has the same size and differs only in
the date stamps of its library and structure records (235 of its 12,188,336 records, read record
by record).

r48: release run
----------------

``signoff run signoff/ingress_edge.toml -j 8 --release`` in the same folder after r47 ended::

    PASS  bench        15 of 15 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 923 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 min 35 s. The pending list is empty, so the release bars allowed nothing open, and
every figure matched the record of r46.

r49: the flow-table model with count reads at the wait limit of 8
------------------------------------------------------------------

Release 1.1 listed as undecided the Murphi run of the flow-table pipeline with count reads at
the register port's own wait limit of 8 slots, because it had been stopped at the script's
five-minute limit. Run on its own, it ended without an error after 421 s. ``murphi/run.sh
--full`` now runs it with count reads and a limit of 1,200 s, and took 8 min 33 s on 4
threads::

    4570258 states, 18209717 rules fired in 59s.
    PASS: flow_pipeline in 59 s
    31540350 states, 125402997 rules fired in 434s.
    PASS: flow_pipeline_full in 435 s
    562318 states, 2624006 rules fired in 12s.
    PASS: messages in 12 s
    PASS: Murphi models

All nine covers were hit in both runs of the flow-table model. The model does not enter any
sign-off check, and no release figure moved with it.

Not run
-------

The layout was not changed, so no new layout picture was made. runs/layout_final.png is the
picture of run r40.
