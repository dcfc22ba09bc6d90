r44 and r45: the testbench takes the context count from the build
==================================================================

Release 1.1 could not be signed off because the testbench held its own context count of 14.
Its +test=flows asserted 79 and 145 packets in flight where the design at 11 reads 76 and 142,
and the coverage and mutant checks stopped on that run. The burst runs and the 1-beat check of
+test=mixed asserted the bounds of 14 contexts as well.

The count now stands in one include file of the RTL, ``rtl/ingress_edge_config.svh``. It sets
the top's default for ``LOOKUP_CONTEXTS`` (11) unless a build defines
``INGRESS_LOOKUP_CONTEXTS``, and the testbench includes the same file. Synthesis of commit
931486e gave the netlist of run r40 byte for byte (md5 d5ccac6a...), and the flow from it gave
the final DEF and netlist of run r40 unchanged (md5 adc5434c... and dec1a3c3...). The testbench
changes were written from the specification, sections Bursts and Tests of the count, and compute
each bound from the count:

=========================================  ==============  ====  ====  ====  ====  ====  ====
constant                                   figure          6     7     8     11    14    16
=========================================  ==============  ====  ====  ====  ====  ====  ====
``ONE_BEAT_STREAM_BEATS``                  N - 2           4     5     6     9     12    14
``BURST_BEATS_3BEAT``                      469 + 4W        501   513   525   549   573   589
``BURST_BEATS_MIXED``                      353 + 3W        365   368   377   398   413   431
``IN_FLIGHT_AFTER_2BEAT_BUILD_UP``         N + 65          71    72    73    76    79    81
``IN_FLIGHT_AFTER_1BEAT_BUILD_UP``         N + 131         137   138   139   142   145   147
=========================================  ==============  ====  ====  ====  ====  ====  ====

At 14 the constants equal those of release 1.0 (12, 573, 413, 79 and 145), and the runs at 14
print them.

r44: the whole testbench at other counts
----------------------------------------

``make bench-contexts CONTEXTS="6 11 14 16"`` and then ``CONTEXTS="7 8"`` ran every run of the
testbench on the RTL in the simulator, with the count defined for the RTL and the testbench
together. The 72 runs took about 21 s. ``CONTEXTS=x`` makes every run fail to compile, and the target
then fails, as it should::

    6    test=burst               FAIL    0.3 s  (exit status 1, last line is not BENCH PASS, BENCH FAIL)
           BENCH ERROR 1: the mixed burst lowers link_ready after 8 beats, fewer than 365
           BENCH ERROR 2: the mixed burst settles at 788 link beats per 1000 cycles, not within 2% of 666
    7    test=burst               FAIL    0.3 s  (exit status 1, last line is not BENCH PASS, BENCH FAIL)
           BENCH ERROR 1: the mixed burst lowers link_ready after 16 beats, fewer than 368
           BENCH ERROR 2: the mixed burst settles at 780 link beats per 1000 cycles, not within 2% of 666

=====  ==========  ==================  ==================  =============  ===============  ================
N      runs        3-beat burst        mixed burst         build-ups      1-beat stream    workload
=====  ==========  ==================  ==================  =============  ===============  ================
6      11 of 12    533 (at least 501)  8 (at least 365)    71, 137        6 (at least 4)   1000, 500, 12
7      11 of 12    544 (513)           16 (368)            72, 138        7 (5)
8      12 of 12    552 (525)           401 (377)           73, 139        8 (6)
11     12 of 12    576 (549)           423 (398)           76, 142        14 (9)           1000, 500, 12
14     12 of 12    600 (573)           437 (413)           79, 145        20 (12)          1000, 500, 12
16     12 of 12    616 (589)           448 (431)           81, 147        24 (14)          1000, 500, 12
=====  ==========  ==================  ==================  =============  ===============  ================

The workload column gives link beats and headers per 1000 cycles and the largest latency in
cycles. The requirements' header rate holds at 6 contexts.

At 6 and 7 contexts +test=burst fails on the mixed burst. The burst's bound assumes that
packets wait in the window only for their decisions. Its three 1-beat packets in a row bring
three headers in three cycles, which queue for header slots, and at 6 and 7 contexts they take
every context while the staging buffer is still empty. ``link_ready`` then falls after 8 and 16
beats, and the rate window, which opens 100 cycles after that fall, measures a block that is
still filling (788 and 780 beats per 1000 cycles against 666). The bound holds from 8 contexts
on. This is no fault of the design at 11, where the burst is taken for 423 beats against 398.
The specification, section Bursts, and the interface notes, section Link port, now say that the
mixed burst is taken at one beat a cycle from 8 contexts only. A derivative at 6 or 7 contexts
must either accept that or keep more contexts in hand. The failing run stays in the testbench.

The simulator and sign-off's Verilator give the same verdicts at 11, but the mixed run's figures
differ slightly (922, 329 and 843 here against 915, 326 and 839 in r45). Some calls of the
testbench take several random draws among their arguments, and the two simulators evaluate
arguments in opposite orders, so the packets differ. The sign-off figures are Verilator's.

r45: sign-off's function checks at 11
-------------------------------------

``signoff run signoff/ingress_edge.toml --only lock,design,bench,coverage,mutants,gatesim -j 8``
on commit 931486e with the new testbench and an empty pending list, on the netlists of the
flow run above (the layout of r40)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        15 of 15 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  gatesim      24 of 24 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 259 s
    lines: 99.491 % (at least 90), 782 of 786 covered
    branches: 99.51 % (at least 90), 406 of 408 covered
    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

+test=flows read and asserted 76 and 142, and +test=burst asserted 549 and 398 and measured 576
and 423. Every run passed on the RTL, on the synthesized netlist and on the final netlist.

The two survivors
-----------------

The two mutants that survive are those of release 1.0. Neither can be caught at the ports.

Mutant 10 holds the chip enable of bank 1's flow SRAM at 1. The bank then also reads the row of
its decision register in every cycle in which it neither reads nor writes. The bank reads only
in header slots and uses the SRAM's output only in the cycle after a read, where the pipeline
registers sample it at the next edge. An extra read changes the output only after that edge,
and the values that it leaves in the registers are used by no header, register access or
scrubber visit, since each of those carries its own valid flag from the cycle of its
read. Writes keep their enable. The mutant changes the SRAM's power and nothing at a port.

Mutant 94 resets ``header_4`` of bank 0 to 1. In the first cycle after a core reset the bank's
``bank_header_5`` is then 1, and in the next cycle ``write_valid`` can rise for one cycle with
the write entry of a header that the reset cut. Every core reset also starts the table clear,
which owns the SRAM's address and data for the next 256 cycles and writes zeros. In those
cycles ``link_ready`` is low and the register port issues no flow access, because both wait for
``tables_ready``, and the scrubber is stopped, so no read can take the write entry through the
bypass either. The spurious entry is gone before any access can see it.

The sign-off command's mutant proof works from a start of zeros with the SRAMs cut out, so it
cannot show either argument, and both stay survivors within the bars.

Not run
-------

- The netlist simulations ran at 11 contexts only, and the window proof at 3 and 11. The runs
  at other counts are RTL runs of the testbench. The Murphi models do not take the count.
- No run checks the RTL assertion of at most N + 132 packets in flight apart from the
  assertion itself, which every run carries.
