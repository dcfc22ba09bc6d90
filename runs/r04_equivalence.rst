r04: equivalence in two steps
=============================

The equivalence check proves the last netlist of the CI flow, the placed one, equal to the RTL. On r02 a single
job did this in 10 s, the RTL against the placed netlist with the inner stages of synthesis as hints. Run r04
then let the placement repairs resize scan flops, which r02 had barred, and the same job found no relation
between the registers::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, if
    there is one

With the core reset named and held for 16 cycles, the job ran out of its budget after 19 minutes. The placed
netlist itself was not at fault: against the synthesized netlist, register by register, it proved equal in 3 s.

The check now runs two jobs whose claims chain. The first proves the synthesized netlist against the RTL with
the stages as hints, the second the placed netlist against the synthesized one in strict mode with registers
paired. Both must end with exit status 0.

=============================================  ======================  ==========================
Job                                            r02 (scan flops fixed)  r04 (scan flops resized)
=============================================  ======================  ==========================
RTL against placed netlist, stages as hints    equivalent, 10 s        inconclusive, 8 min
The same with the core reset named             not run                 inconclusive, 19 min
RTL against synthesized netlist                not run                 equivalent, 27 s
Synthesized against placed, registers paired   not run                 equivalent, 3 s
=============================================  ======================  ==========================

Both jobs hold ``scan_en`` at 0 and set the pulse rule off, because the divided clocks are gated inside the
block, so glitches on clk_div2 and clk_div4 and the scan paths are not compared here.
