========================
Design review record
========================

1 Findings
==========

The plan was reviewed by engineers who had no part in it and who worked
concrete cases through it. Each finding that held is listed in the following
table with its failing case, its severity, the fix and the test or run that
covers it. Tests are runs of the top-level testbench (``tb/svd_tb.sv``) named
by their plusargs.

==  ==============================================  ====  ==============================  ===================
#   Failing case                                    Sev.  Fix                             Covered by
==  ==============================================  ====  ==============================  ===================
1   A C phase started in an idle gap of the lanes,  high  No phase starts except from a   ``test=stalls``,
    so node 0's A phase slipped 41 cycles against         command. A command names its C  ``test=late_rows``
    node 7's 13 and neighbours added partials to          group and node k runs C, A and
    the wrong upstream beat                               B from the command plus 4k
2   Rows of different exponents had no common       high  The channel slice sends each    ``test=exponents``,
    scale, so node 1's partial was added four             group's largest exponent in     model self-test
    times too large                                       the start, nodes align phase
                                                          B terms to it
3   A held ``basis_ready`` overflowed the output    high  Bases are read on demand when   ``test=stalls``,
    FIFO, or reservations at each start slowed            the FIFO has room for a whole   ``test=workload``
    last iterations to about 233 cycles                   basis
4   A two-entry Z beat needed two writes into the   med.  The broadcast carries one Z     latency script,
    1R1W, landing at stage 19 against 18                  entry per beat                  ``test=workload``
5   The first accesses after ``hresetn`` were       med.  ``hresetn`` is the slave's      ``test=fabric_reset``,
    dropped, and ``chan_ready`` took a beat as            synchronous reset, and the      ``test=core_reset``
    ``rst_n`` fell                                        stream handshakes are gated by
                                                          the reset synchronizer
6   A reset of one domain alone during a load gave  med.  Handshake with held data, a     ``test=fabric_reset``,
    default or mixed configurations, or lost the          synchronized fabric reset       ``test=both_resets``
    configuration                                         level, and a reload after a
                                                          core reset
7   A configuration written just after disabling    med.  A load is applied only when     ``test=registers``
    landed during the drain                               the tracker is idle
8   Lanes bound to phases took 129 to 136 cycles a  high  Every lane is busy in every     ``test=workload``
    slot with three lanes                                 cycle. Three lanes are not      (two lanes)
                                                          built, see section 2
9   Node port budgets that were not complementary   med.  Outputs 600 ps and inputs       node sign-off, flat
    allowed 1,042 ps on an 862 ps hop                     450 ps outside                  timing script
10  A clock pin at the south edge of a 290 um node  med.  Clock pin at mid-height on the  insertion-delay and
    gave about 630 ps of insertion against 595            west edge, fed up each channel  skew script
11  A 2.0% top share of static drop failed over     med.  Split 0.5% node and 2.5% top,   ``signoff`` ir at
    the channel SRAM band                                 bumps modelled along the        both levels
                                                          straps under each pad
12  The top's own units used about 15,800 cells     med.  Cholesky and inverse share the  cell counts in
    before the Cholesky and inverse                       Gram multiplier (one unit with  runs/runs.csv
                                                          one lane), 16-beat output FIFO  (top-synth runs)
13  The readout waited for a B phase that the       high  Readout rides any command,      ``test=stalls``,
    sequencer could not start, so a held                  including a command with no     ``test=deficient``
    ``basis_ready`` deadlocked the block                  other work, and node 7 reads
                                                          in the A window
14  Channel rows sent just after a swap reached     high  The channel slice pauses 32     ``test=descending``
    node 7 before it applied the swap and                 cycles after the swap that
    overwrote the slot about to be processed              activates a loaded slot
15  A zero or rank-deficient channel gave a zero    high  Pivot test. A deficient column  ``test=deficient``,
    pivot and left the warm-started basis zero for        restarts from its unit vector   model self-test
    good
16  Shared exponents for Z and F left about 7       med.  Each column of Z is scaled by   ``test=exponents``,
    significant bits at 30 dB between users               its own exponent before the     model self-test
                                                          Gram matrix and phase C
17  The basis stream had no group or start, so a    med.  ``basis_first`` and             ``test=core_reset``,
    reset of one domain misaligned the precoder           ``basis_group`` travel with     ``test=fabric_reset``
                                                          each beat
18  A load waited on ``basis_ready`` without        med.  The core captures each load in  ``test=fabric_reset``,
    bound, so no ``hresetn`` length cleared it            a shadow register at once and   ``test=registers``
                                                          applies it when idle, and the
                                                          fabric reset clears the shadow
==  ==============================================  ====  ==============================  ===================

One remark was not taken up. Choosing ``LANES`` by the cell count was held to
be logic added to reach a size, but every lane serves the function, and the
throughput and round-trip targets follow the lane count.

The amendment at RTL freeze, which fixed the outlines of both levels and the
clock trunk, drew three further findings. They are listed in the following
table.

==  ==============================================  ====  ==============================  ===================
#   Failing case                                    Sev.  Fix                             Covered by
==  ==============================================  ====  ==============================  ===================
19  The node's tree reaches its latest sink 262 to  high  Node budget 265 ps with a       trunk layer check and
    272 ps after its pin at SS, so a 335 ps trunk         spread of 70 ps, trunk 320 ps   arrivals at global
    gave 607 ps of insertion against 595 ps               to every node pin within 15 ps  routing, ``make
                                                          on M6 and M7                    flat-timing`` at SS
                                                                                          and FF
20  At a 19,460 um2 core the frozen node had under  high  53% within half a point at      layout figures of the
    15 um2 of room, so the late change failed the         freeze, the late change's       frozen and the late
    node's own utilization check                          utilization reported            node
21  A 52 um column held the top's cells at 45%,     med.  A die of 671 x 327 um and the   floorplan check of
    but the top routes only at a placement                whole strip east of node 7      the top, routing
    density of 0.35                                       for the top's cells             markers of the top
==  ==============================================  ====  ==============================  ===================

The amendment at release, which made the clock budget's figures
allocations of the specification's insertion and skew targets, drew three
further findings. They are listed in the following table.

==  ==============================================  ====  ==============================  ===================
#   Failing case                                    Sev.  Fix                             Covered by
==  ==============================================  ====  ==============================  ===================
22  Flat hold at FF (+4.2 ps) is the thinnest       med.  Flat timing, frozen and after   ``make signoff``,
    margin, but the top's own sign-off reads              the late change, both modes,    which runs
    +12.4 ps through the nodes' views, so a top           SS and FF, reruns after any     ``flat-timing`` and
    ECO costing 5 ps passes its own run and               change to either level's        ``flat-timing-late``,
    misses flat; a rule tied to clock tree                netlist, routing or views, and  release run
    changes would not rerun flat timing                   no change is signed off before  signoff-clean-5
                                                          that run
23  Shift-mode port budgets count from the mean     low   Measured on the final layouts   ``make shift-mean``,
    arrival with ``scan_en`` held at 1, when the          with the gates held and         run signoff-clean-5
    timer drops the rising arc of every clock             passing; where the mean leaves
    gate, so registers behind a gate may be left          them out, the next change of
    out of the mean                                       the constraints corrects it
24  The node's root was read at its root buffer's   low   The root is read at the node's  ``make flat-timing``,
    input inside the node, so the trunk's figure          clock pin, and the report       release run
    included the wire to it and the node's left           states that the fabric clock's  signoff-clean-5
    it out; the skew's sink set was not stated            sinks are left out of skew and
                                                          insertion
==  ==============================================  ====  ==============================  ===================

2 Open points
=============

Three lanes are not built, so the finding on lanes that cross phase
boundaries is covered for two lanes only.
