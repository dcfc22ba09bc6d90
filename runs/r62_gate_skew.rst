r62 onward: staging SRAM clock gates within 80 ps of their launches
==================================================================

Since ECO 1 the skew check pairs every clk_div2 launch flop with the clock gate at the end of its cross-ratio
path. On release 1.4's layout (the ECO's final database of r58, rebuilt byte for byte) the four staging SRAM gates
failed it at both corners, as they did on release 1.3's::

    FAIL  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -156.1 to -104.1 ps, 516 beyond 80 ps (516 early, 0 late)
    FAIL  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -90.2 to -56.7 ps, 129 beyond 80 ps (129 early, 0 late)

Diagnosis (r62)
---------------

``make sram-clocks`` reports each SRAM clock gate at both corners, one corner a run, from the routed DEF and its
SPEF, without the constraints' derates as the skew check reads them. Run r62 is that report on release 1.4's layout.
The four staging gates, at the slow corner (fast corner in brackets), in ps:

====================  ===============  ===============  ===============  ===========  ================
Staging SRAM          gate CK          gate GCLK        SRAM CLK         CK to CLK    worst gate pair
====================  ===============  ===============  ===============  ===========  ================
bank 0, high half     167.2 (96.7)     197.2 (111.0)    253.4 (148.9)    86.1 (52.1)  -111.2 (-63.7)
bank 0, low half      162.0 (93.7)     191.2 (107.7)    273.9 (171.8)    111.8 (78.1) -116.4 (-66.7)
bank 1, high half     167.2 (96.6)     196.2 (110.5)    274.6 (170.3)    107.4 (73.6) -111.3 (-63.8)
bank 1, low half      122.3 (70.2)     152.3 (84.5)     236.8 (150.1)    114.5 (79.9) -156.1 (-90.2)
====================  ===============  ===============  ===============  ===========  ================

The enable of each gate is launched by the same 129 clk_div2 flops, the crossbar port's 128 credit counter bits
and the divided reset, which arrive at 271.4 to 278.4 ps (153.4 to 160.4 ps).

The delay lies behind the gate. Each gate stands beside the clock tree buffer that feeds it, 0.4 to 1.1 um away,
and 65 to 148 um from its SRAM's clock pin. The feeds are branch nets two or three buffers below clk_core
(clkbuf_2_1__f, clkbuf_3_4__f and clkbuf_3_6__f), where the leaves that clock the registers are five to seven
deep. Between GCLK and the SRAM's CLK sit a BUFx12 (sram_clock_buffer_6 to 9), placed with the gate, and the
whole wire to the SRAM, 65.3, 134.7, 114.4 and 147.0 um. The gate (ICGx1) takes 29 to 30 ps at the slow corner and
the buffer and its wire 56 to 85 ps. The clock tree stage aims each SRAM's CLK near the registers' middle arrival,
so the gate's clock pin, which captures the enable, ends a gate, a buffer and a long wire ahead of the registers.
The enable's drivers stand 30 to 140 um from the gates, since the gates were placed with the tree and not with
their logic.

The other six SRAM gates have no launch from another clock, and their gate pairs are not checked. They are built
the same way, with CK 75 to 90 ps ahead of CLK at the slow corner.

What moves with the SRAM clocks, on release 1.4's layout (worst slack in ps, with the derates): hold at the
inputs (write data, address, enables) at the fast corner 10.3 to 19.2 at the staging SRAMs and 11.2 to 35.2 at
the table SRAMs; setup of the staging read paths to the clk_div2 output register 507.1 to 552.5 at the slow
corner, and their hold 132.5 to 170.5.

Fix
---

The clock tree stage now builds each SRAM clock the other way round. The gate stands beside its SRAM's clock pin,
just outside the halo and the pin face's keep-out strip and at least 4.5 um from the SRAM's corners, and drives
the pin directly. A BUFx12 beside the chosen tree node drives the long wire to the gate's clock pin, so the
buffer and the wire lie ahead of the gate's clock pin instead of behind it. The search over tree levels keeps the
rules that it had (nearest the aim, not ahead of the earliest register) and adds one. A gate whose enable comes
from another clock must stand within SRAM_GATE_SKEW_MAX (60 ps) of the enable's launches at both corners, by the
global-route estimate. The stage stops where no level keeps a gate within the skew limit of 80 ps.

Runs
----

r63
    The gate at the pin as the RTL has it, ICGx1. It took 180 to 190 ps at the slow corner into the SRAM's clock
    pin (25 fF), so every SRAM came 155 to 200 ps after its aim, and the tree fed every table SRAM gate from
    the root. Global routing also stopped with an overflow at the staging pin face. Fix: the gate is sized up to
    ICGx8DC (SRAM_CLOCK_GATE), which takes 40 to 47 ps.

r64
    ICGx8DC. The skew check passed, with the gate pairs at -39.1 to -26.3 ps at the slow corner. A sign-off run of
    the timing groups (``--only corners,parasitics,slack,clocks,electrical``) failed the clock check::

        fail slew/func/TT: 60.237 ps (at most 60), u_link_ingress.beat_data[461]$_DFF_P_/CLK; 21 of 20705 pins over

    The 21 pins hang on two port register leaves that the tree stage had given a BUFx4 for 47 registers,
    choosing by arrival alone (86.3 ps at the slow corner). Fix: a port leaf's choice must also keep its
    registers' clock slew within the tree's aim (CTS_MAX_SLEW, 80 ps at the slow corner). Shift hold at the
    fast corner also read +4.09 ps in that run (``u_register_port.address_sample[14]``), under the +5 ps floor,
    since the flow still repaired shift hold with the functional constraints.

r65
    The port leaf slew rule, the gates placed outside the keep-out strip, and hold repair in both modes, each
    by its own constraints. Power recovery's incremental global route left gcell edges over capacity at the
    mouths of the gaps between the staging SRAMs at their pin face (147.6 to 153.3 um, 159.0 and 61.6 um), and
    the full route that follows left one edge there one track over, so the stage stopped. Moving the gates 4.5 um
    from the SRAMs' corners did not clear it, nor did more rounds of the router. Fix: the router keeps 0.05 in
    reserve on M4 to M7 instead of 0.10 (UPPER_ROUTING_ADJUSTMENT).

r66
    All of the above. Global routing and power recovery each ended without overflow after a full route, and
    detailed routing with 0 violations. This is the layout of release 1.5.

r67
    The whole sign-off run of r66's layout, with ``--record``: SIGNOFF PASS. Shift hold at the fast corner read
    +4.67 ps, on the register port input ``reg_addr[15]`` to ``u_register_port.address_sample[15]``, under the
    +5 ps floor, where the flow's own timing read +13.67 ps. The constraints count port budgets from the register
    nearest the mean clock arrival, which is picked when they are read, and the flow read them before any
    parasitics. Sign-off's reference register arrived at 144.5 ps at the fast corner, the flow's at 150.9 ps.
    Fix: the ECO stage reads both modes' constraints again on the extracted wires (the reference then arrived at
    141.0 ps, and the stage read +3.78 ps) and pads the ends that it then finds under 10 ps, with 4 more hold cells in all.

r68
    The clean ``make signoff`` of commit 3efbadd, on a fresh clone, which rebuilt the layout with that fix. Its
    final DEF equals the one built in the working folder (md5 85b8579a). The sign-off run ended::

        PASS  record       44 of 44 items passed, 0 s
        SIGNOFF PASS ingress_edge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    Hold is +7.6 ps at FF in both modes, on the write data of the staging SRAMs. The register port inputs now
    read +12.5 ps or more in shift mode at FF (``reg_addr[15]`` +18.6 ps).

r69
    The release run (``signoff run signoff/ingress_edge.toml --release``) on r68's build: SIGNOFF PASS, 30 checks
    passed (frozen, antenna, rebuilt and levels not applicable), in 23 min.

Results
-------

The staging gates after the fix, on the layout of r68 (``make sram-clocks``, identical on r66 but for the hold
cells), at the slow corner (fast corner in brackets), in ps:

====================  ===============  ===============  ===============  ===========  ================
Staging SRAM          gate CK          gate GCLK        SRAM CLK         CK to CLK    worst gate pair
====================  ===============  ===============  ===============  ===========  ================
bank 0, high half     253.4 (144.9)    296.2 (163.9)    301.7 (169.1)    48.3 (24.2)  -30.0 (-18.5)
bank 0, low half      245.5 (139.4)    286.2 (156.8)    291.6 (161.9)    46.1 (22.6)  -37.9 (-24.0)
bank 1, high half     250.9 (143.1)    292.0 (161.2)    296.9 (165.8)    46.0 (22.7)  -32.5 (-20.2)
bank 1, low half      254.1 (145.7)    298.8 (165.6)    304.3 (170.8)    50.2 (25.1)  -29.3 (-17.6)
====================  ===============  ===============  ===============  ===========  ================

The launches arrive at 280.0 to 283.4 ps (160.4 to 163.4 ps). Each gate now stands 8.5 to 10.1 um from its SRAM's
clock pin and 4.1 to 14.0 um from its enable's driver, and is fed on a leaf feed five buffers below clk_core. The
skew check (``make check-skew``) on r68's layout::

    pass  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -37.9 to -25.8 ps, 0 beyond 80 ps (0 early, 0 late)
    pass  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -24.0 to -14.6 ps, 0 beyond 80 ps (0 early, 0 late)
    pass  skew clk_core: 75.8 ps between the earliest and latest clock pin (limit 80 ps)
    info  skew clk_core: 69.8 ps between the registers alone, SRAMs at 253, 256, 261, 266, 292, 296, 297, 300, 302, 304 ps

==========================================================  ======================  ======================
Skew check figure (slow corner; fast in brackets)            release 1.4 (r58)       release 1.5 (r68)
==========================================================  ======================  ======================
Gate pairs, clk_div2 launch to staging gate                  -156.1 to -104.1 ps     -37.9 to -25.8 ps
                                                             (-90.2 to -56.7 ps)     (-24.0 to -14.6 ps)
Register pairs, clk_core to clk_div2                         -14.9 to 47.2 ps        -26.9 to 24.2 ps
Register pairs, clk_div2 to clk_core                         -41.6 to 15.7 ps        -23.9 to 24.4 ps
Skew clk_core, SRAM pins included                            59.5 ps                 75.8 ps (37.2 ps)
Skew clk_div2, clk_div4                                      12.7 ps, 0.9 ps         7.8 ps, 1.0 ps
Insertion, latest pin: clk_core, clk_div2, clk_div4          294.7, 284.1, 281.0 ps  304.3, 285.2, 290.6 ps
==========================================================  ======================  ======================

clk_core's skew with the SRAM pins included rose to 75.8 ps, 4.2 ps inside the limit. The registers alone span
69.8 ps, from the link port registers, which the tree clocks ahead of the mean on purpose (earliest 228.5 ps),
to the latest leaves, and the latest staging SRAM adds 6.0 ps. The staging SRAMs now come 18 to 31 ps after the
registers' mean, because their gates must stay near the clk_div2 launches and run a gate delay ahead of them.

What moves with the SRAM clocks (worst slack in ps, with the constraints' derates, ``make sram-clocks``):

================================================  ==================  ==================
Figure                                            release 1.4 (r58)   release 1.5 (r68)
================================================  ==================  ==================
Staging read to the clk_div2 register, setup SS   507.1 to 552.5      467.5 to 489.6
Staging read to the clk_div2 register, hold FF    165.8 to 190.5      178.9 to 187.9
Input hold at the staging SRAMs, FF               10.3 to 19.2        10.6 to 11.4
Input hold at the six table SRAMs, FF             11.2 to 35.2        15.0 to 24.1
Read setup from the flow SRAMs, SS                51.9 and 95.9       77.7 and 89.7
================================================  ==================  ==================

Hold cells number 1,042 (``make hold-report``), against 1,235 in release 1.4, 16% fewer: 497 on SRAM write data
(397), 426 at the input ports (748), 42 at registers, 39 on scan links and 23 on SRAM addresses. The write data
takes more, because the staging SRAMs are clocked 17 to 55 ps later, and the input ports fewer, because the link
port leaves took other buffers when the slew rule came in. Workload power is 49.9 mW (r67), against 49.6 mW.

The worst setup path through the credit compare (``make tie-path``) reads +82.0 ps at the slow corner, from
``u_route_lookup.route_port[3]`` to ``u_egress_select.decision_push_entries[9]``. Release 1.4 read +30.8 ps there,
through the tie term's equality tree that the ECO joined to release 1.3's compare, and release 1.3's logic on
that path read +91.7 ps in the ECO stage's timing (its worst path, +54.4 ps, lay elsewhere).

Congestion at the staging pin face was read from the global router's reports before detailed routing. In r65 the
incremental routes after power recovery left gcell edges over capacity at the mouths of the gaps between the
staging SRAMs (vertical, 147.6 to 153.3 um, at 61.6 and 159.0 um), beside the gates, and the full route after it
kept one such edge one track over. With 0.05 in reserve on M4 to M7 the incremental routes of r66 still left
edges over (16 and 14 tracks in all), and the full routes then fitted. The margin there stays thin.

Shift hold, each mode timed by its own constraints: on release 1.3's layout the flow's repairs, with shift timed
by the functional constraints, left shift hold at +5.07 ps at FF in sign-off's timing. Run r64, before the flow
timed the shift mode by its own constraints, read +4.09 ps in sign-off. In r67 the flow's repairs in both modes
left +4.67 ps, for the reason given under r67, and r68 +7.6 ps after the ECO stage's fix.

The worst paths by mode and corner (sign-off's timing), r67 and then r68::

    func  SS  setup +58.7 ps  u_egress_select.g_bank[0].row_4 to u_egress_select.header_unretired_next (clk_core), both
    func  SS  hold  +18.2 ps  u_clock_reset.strobe_sample SI (r67); +29.1 ps u_staging_buffer.head_first[10] SI (r68)
    func  FF  hold   +7.6 ps  u_staging_buffer.u_stage_bank0_high wd_in[75], both
    shift SS  setup +6.25 ns; hold +15.9 ps at u_clock_reset.strobe_sample SI (r67), +27.6 ps at
                              u_lookup_window.g_queue[4].fields[21] SI (r68)
    shift FF  hold   +4.7 ps  reg_addr[15] to u_register_port.address_sample[15] (r67); +7.6 ps at
                              u_staging_buffer.u_stage_bank0_high wd_in[75] (r68)

Setup at SS on clk_div2 is +59.1 ps and on clk_div4 +342.8 ps, against +90.2 and +350.2 ps in release 1.4.

Not checked: the clock tree stage's stop on a gate beyond the skew limit was seen to fail only once, with
SKEW_LIMIT = 30 on r66's placement in a scratch folder (it stopped on the bank 0 high gate at -38.5 ps). The
congestion margin at the pin face was read from overflow reports alone, with no map of the free tracks.

Source fold and tests
---------------------

The RTL writes ECO 1's tie as one 9-bit compare, ``{credit_path1, header_bank_5} > {credit_path0, 1'b0}``. A
one-off proof in Yosys (equiv_simple and equiv_induct over 5 cycles) found the module equal to release 1.4's
patched ``egress_select`` in all 951 compared cells, and failed, as it should, on the module with the
inverted-tie fault planted. Each rewritten tie fault was proved equal to the one that release 1.4 planted in its
patched copy. In r68 the testbench passed all 12 runs at 11 contexts, with coverage of 99.49% of lines and 99.51%
of branches, 30 of 30 and 18 of 20 mutants caught (survivors 94 and 97, as before) and all six tie faults caught,
and the netlist simulations passed on the synthesized and the final netlist. ``make bench-contexts CONTEXTS="6
16"`` passed 23 of 24 runs: at 6 contexts +test=burst fails on the mixed burst, the known miss of run r44. The
own checks of r68 passed: scan shift through all 16 chains, the four-state and phase runs on the RTL and both
netlists, the skew check at both corners, and each check's bad inputs failed as they should.
