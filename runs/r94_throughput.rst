Run r94: throughput of ordinary traffic
=======================================

Until this run the throughput target was reported as met from the workload run alone, which
sends back-to-back 2-beat packets of 65 to 122 bytes whose endpoint flows alternate between
the flow banks. Requirement 7 asks for one beat every cycle and one header every two cycles
for all traffic. The specification's rule max(b, 2c) and its scrubber section already gave
lower rates for other traffic, and design review row R2 kept the first two cases below as
serious with no fix, but the README's target rows claimed the requirement as met.

Run r94 is the new own check, ``make check-throughput``, on commit 061bb09. It simulates the
RTL with six traffic cases, each from reset, with the routes loaded after the table clear,
``link_valid`` high from the first beat and packets back to back. The crossbar model holds 64
beats a port and returns each beat's credit in the clk_div2 cycle after the beat is at its
port, so credit is always available and never exceeded (the model fails on a beat without
credit). A stream that fills the block is counted over the 1,000 cycles that begin 800
cycles after ``link_ready`` first falls. A stream that never fills it is counted over 8,192
cycles, 8 scrubber periods, from 1,000 cycles after its first beat.

Results
-------

The check ran on release 1.7's RTL, on ECO 2's patched RTL and, by hand with the same bench,
at 6 and 16 contexts. All four gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - case
     - traffic
     - beats and headers per 1000 cycles
     - requirement 7
   * - workload
     - 2-beat packets of 65 to 122 bytes, endpoint and transit alternating, endpoint flows
       counting up (both banks), paths of one and two hops
     - 1000 and 500
     - met
   * - push128
     - 128-byte endpoint packets to paths of 2, 3 and 4 entries in turn (a push of 2, 4 or
       6 bytes), flows counting up
     - 500 and 250
     - missed
   * - three160
     - 160-byte packets, endpoint (push of 2 or 6 bytes) and transit alternating
     - 750 and 250
     - missed
   * - three190
     - 190-byte packets, the same mix
     - 750 and 250
     - missed
   * - one_flow
     - 2-beat packets of 65 to 122 bytes, all of flow 6 (bank 0), one-hop and two-hop paths
     - 998 and 499
     - missed
   * - even_flows
     - the same with even flow IDs only, so every header uses bank 0
     - 998 and 499
     - missed

Lines from the check::

    [647] link_ready first fell at cycle 646, 38 beats in
    push128: 500 beats and 250 headers per 1000 cycles, over 1000 cycles from cycle 1446
    three160: 750 beats and 250 headers per 1000 cycles, over 1000 cycles from cycle 1979
    one_flow: 998 beats and 499 headers per 1000 cycles, over 8192 cycles from cycle 1609
    throughput: OPEN, 5 of 6 cases miss requirement 7, each listed in signoff/pending

Causes
------

A crossbar beat carries one packet and one output port. A 128-byte endpoint packet grows to
130 to 134 bytes, so it takes two crossbar beats, which is four clk_core cycles for two link
beats. A 3-beat packet takes two crossbar beats for three link beats. Even a crossbar port
that packed several packets into a beat could not carry the 128-byte case, because 134 bytes
leave for every 128 that arrive, which caps the link at about 955 beats per 1000 cycles.
That case needs a decision on the crossbar interface. The 3-beat case would need a port
that packs the next packet into the second half of a beat.

When every header uses one flow bank, that bank's slots all carry headers, so its scrubber
never gets a free slot, falls overdue after 509 slots and blocks one header slot in 512. The
testbench's scrubber run measures the same block every 1,024 cycles
(``bench_scrub_block_interval_cycles`` 1024 in sign-off run r80).

What followed
-------------

No RTL, constraint or layout was changed. The miss stands in signoff/pending under the key
``throughput`` with the five figures, and the check is open while every missing case is
listed with its measured figures. It fails when a miss is not listed, when a figure
differs from the listing or when a listed case meets the requirement. ``make
check-throughput-bad`` ran the judgement on an empty pending list and on one that gives 760
beats for three190, and it failed on both. The README's status, target rows and open items,
the specification's section Throughput, the integration notes and design review rows R2 and
R5 now state the miss.

The clean rebuild r95 of commit 061bb09 (``make signoff SIGNOFF_RUN_OPTIONS=--release`` on a
fresh clone) ran the check among the own checks of both releases. It was open with the same
figures on release 1.7's RTL and on ECO 2's patched RTL, and both bad pending lists failed.
Both layouts were rebuilt byte for byte (DEF md5 81bbef5a and 97420b57), and the sign-off
command gave SIGNOFF PASS for all four configurations with the release bars, with the row in
the pending list. ``make signoff`` exited 0 after 131 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (r93, commit 752cf8c)
     - after (r95, commit 061bb09)
   * - throughput target in the README
     - met, from the workload run
     - met for workload traffic, missed for three kinds
   * - signoff/pending
     - empty
     - the row ``throughput`` with five figures
   * - sign-off command, four configurations
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - design signed off
     - claimed
     - no

Not run: the cases on the netlists, and a mixed length distribution in this check. For the testbench's
mixed distribution the rule gives 839 beats per 1000 cycles (sign-off run r80,
``bench_mixed_formula_beats_per_kcycle``).
