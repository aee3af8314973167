==============================
Midships-SVD interface
==============================

1 Top-level ports
=================

The top level ``svd_top`` has the ports listed in the following table. Inputs
and outputs of the core clock domain are sampled and driven on the rising
edge of ``clk``, and those of the AHB-Lite port on the rising edge of
``hclk``.

=================  =====  ======  ============================================
Port               Dir    Width   Function
=================  =====  ======  ============================================
``clk``            in     1       core clock, 889 ps
``rst_n``          in     1       core reset, active low, asynchronous assert
``chan_valid``     in     1       channel beat offered
``chan_ready``     out    1       channel beat taken when both are high
``chan_data``      in     128     channel beat (specification, section 4.4)
``basis_valid``    out    1       basis beat offered
``basis_ready``    in     1       basis beat taken when both are high
``basis_data``     out    128     basis beat (specification, section 4.5)
``basis_first``    out    1       first of the eight beats of a basis
``basis_group``    out    5       group of the basis
``hclk``           in     1       fabric clock, 2.0 ns
``hresetn``        in     1       fabric reset, active low, synchronous
``hsel``           in     1       AHB-Lite slave select
``haddr``          in     12      byte address
``htrans``         in     2       transfer type
``hwrite``         in     1       write
``hsize``          in     3       transfer size
``hburst``         in     3       burst type, not used
``hprot``          in     4       protection, not used
``hwdata``         in     32      write data
``hready``         in     1       previous transfer complete
``hreadyout``      out    1       slave ready
``hresp``          out    1       ERROR response when high
``hrdata``         out    32      read data
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode, bypasses the reset synchronizer
``scan_in``        in     20      scan chain inputs
``scan_out``       out    20      scan chain outputs
=================  =====  ======  ============================================

1.1 Streams
-----------

Both streams transfer a beat in every cycle in which valid and ready are
high. Once ``basis_valid`` is high it stays high, with ``basis_data``,
``basis_first`` and ``basis_group`` unchanged, until the beat is taken. The
channel input takes a beat only when ``chan_ready`` is high and never
combinationally depends on ``chan_valid``.

``chan_ready`` and ``basis_valid`` fall within one core period of the fall of
``rst_n``, with the ports' output budgets on top, a bound that the project's
flat timing checks at SS and FF because the sign-off timer traces no path
through the preset of the reset synchronizer. They stay low until the core
has left reset, so no beat is taken or offered while the core is in reset.
A basis that was partly sent when ``rst_n`` fell is not completed. The
precoder drops an incomplete basis when ``basis_first`` next arrives, and
``basis_group`` names the group of every beat.

The channel input takes the beats of one slot (2,048 beats) and then holds
``chan_ready`` low until that slot has become the active slot and 32 more
cycles have passed (specification, section 6.3). It also holds it low while
the input FIFO is full. Channel beats that arrive late only delay the starts
that need them.

2 Node ports
============

Every placement of ``svd_node`` has the same ports, listed in the following
table. All are registered inside the node.

=====================  =====  =====  =========================================
Port                   Dir    Width  Function
=====================  =====  =====  =========================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset, active low
``node_index``         in     3      position in the chain, a strap
``reduce_in_valid``    in     1      reduce beat from node k-1
``reduce_in_kind``     in     1      0 partial, 1 basis
``reduce_in_data``     in     128    reduce beat
``bcast_out_valid``    out    1      broadcast beat to node k-1
``bcast_out_kind``     out    2      beat kind
``bcast_out_data``     out    128    broadcast beat
``reduce_out_valid``   out    1      reduce beat to node k+1 or the top
``reduce_out_kind``    out    1      0 partial, 1 basis
``reduce_out_data``    out    128    reduce beat
``bcast_in_valid``     in     1      broadcast beat from node k+1 or the top
``bcast_in_kind``      in     2      beat kind
``bcast_in_data``      in     128    broadcast beat
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     2      scan chain inputs
``scan_out``           out    2      scan chain outputs
=====================  =====  =====  =========================================

Node 0's reduce input is tied idle and its broadcast output is left open.

3 Registers
===========

The registers are 32 bits wide at the byte addresses in the following table.
Unlisted bits read as zero, and LOAD reads as zero.

=======  ==========  ======  =================================================
Address  Name        Access  Fields
=======  ==========  ======  =================================================
0x000    ID          RO      0x5356_4431
0x004    CTRL        RW      [0] ENABLE
0x008    CONFIG      RW      [5:0] GROUPS (1 to 32), [11:8] ITERS (1 to 15)
0x00C    LOAD        WO      [0] write 1 to load CONFIG into the core
0x010    STATUS      RO      [0] IDLE, [1] RUNNING, [2] CONFIGURED,
                             [3] APPLY_PENDING, [4] LOAD_BUSY,
                             [5] CORE_ALIVE, [6] DEFICIENT
0x014    PARAM       RO      [1:0] LANES
=======  ==========  ======  =================================================

After ``hresetn``, CTRL is 0 and CONFIG holds GROUPS 32 and ITERS 2.

The STATUS fields are defined in the following table. Fields that come from
the core are synchronized into ``hclk`` and lag the core by up to three
``hclk`` cycles.

=============  ===============================================================
Field          Meaning
=============  ===============================================================
IDLE           the tracker does no work, because it is disabled or holds no
               applied configuration, and has nothing outstanding. IDLE does
               not wait for the output FIFO. Up to two bases already in it
               can still leave, unchanged by a configuration applied then.
RUNNING        the core sees ENABLE high
CONFIGURED     the core is out of reset and holds a configuration, applied
               or captured and waiting to be applied
APPLY_PENDING  the core holds a loaded configuration that is not yet applied
LOAD_BUSY      a load written to LOAD has not yet been acknowledged by the
               core (a register of the ``hclk`` side)
CORE_ALIVE     the core is out of reset
DEFICIENT      a column was deficient since the last applied configuration
=============  ===============================================================

3.1 Transfers
-------------

The slave answers every read with no wait state and an OKAY response. Every
write takes one wait state, in which its data is checked, and then ends with
an OKAY response or with the ERROR response that section 3.2 gives. An ERROR
takes two cycles, the first with ``hreadyout`` low, as AHB-Lite requires.
The wait state keeps ``hwdata`` out of the paths to ``hresp`` and
``hreadyout``. A transfer is taken in
a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high. Reads of any size
return the whole word. Writes of 32 bits to read-only or unlisted addresses
are ignored with an OKAY response.

3.2 Rules and outcomes
----------------------

The following table gives every case in which an access is refused, and the
outcome where requests meet on one resource. A refused write changes nothing.

========================================  ====================================
Case                                      Outcome
========================================  ====================================
Write of a size other than 32 bits, at    ERROR
any address
Write to CONFIG with GROUPS outside 1 to  ERROR
32 or ITERS of 0
Write to CONFIG or LOAD while LOAD_BUSY   ERROR
is 1
Write to LOAD while CORE_ALIVE is 0       ERROR
Write to CTRL that sets ENABLE while      ERROR
CONFIGURED is 0
Write to LOAD while the acknowledge of    accepted, the load waits in the
the previous load is still high           fabric with LOAD_BUSY at 1 until
                                          that acknowledge has fallen and then
                                          crosses
Load while the tracker runs or drains     captured at once, applied when the
                                          tracker is idle
A second load before the first is         the later one replaces it
applied
Write to CONFIG while a captured load     changes only the next load
waits
``basis_ready`` held low                  readouts and the C phases of their
                                          groups wait, nothing is lost or
                                          repeated
``hresetn`` alone                         ENABLE and CONFIG take their reset
                                          values, the tracker drains and
                                          idles, a load that the core has not
                                          applied within three ``clk`` cycles
                                          (2.67 ns) of the fall of ``hresetn``
                                          is dropped, and an applied
                                          configuration stays with CONFIGURED
                                          at 1. LOAD_BUSY reads 0 as soon as
                                          the reset ends. After a reset of the
                                          minimum length (specification,
                                          section 9.2) the load handshake is
                                          also at rest, so a load written in
                                          the first cycle after it crosses at
                                          once.
``rst_n`` alone                           the core loses its work and its
                                          applied configuration. A load is
                                          kept and applied after the reset
                                          when LOAD_BUSY is 1 as ``rst_n``
                                          falls, and is lost when LOAD_BUSY
                                          fell more than three ``clk`` cycles
                                          (2.67 ns) before ``rst_n`` fell.
                                          Between the two either can occur.
                                          CONFIGURED reads 1 after a kept load
                                          and 0 otherwise. While ``rst_n`` is
                                          low, the fields that the core drives
                                          read 0, except APPLY_PENDING, which
                                          reads 1 while a load that the reset
                                          keeps waits to be applied.
Both resets together                      every register takes its reset value
========================================  ====================================

When the handshake is at rest, the request rises at the ``hclk`` edge that
ends the write to LOAD. The core then captures the load at most four ``clk``
cycles (3.56 ns) after that edge, and LOAD_BUSY falls at most five ``hclk``
cycles after it. The acknowledge of a load can stay high in the fabric for
up to four ``hclk`` cycles after its LOAD_BUSY has fallen. A load written in
that time waits in the fabric and its request rises once the acknowledge has
fallen, so LOAD_BUSY falls at most eight ``hclk`` cycles after the edge that
ends the write in every case. These figures take the nominal clocks and one
cycle of resolution at each crossing (specification, section 9.1).

A load that arrives while the core holds no applied configuration, for
example after a core reset, is applied at once. An applied configuration
restarts the active slot from its first pass with a cold start, so groups of
that slot that were read out before are read out again. DEFICIENT is cleared
when a configuration is applied.

3.3 Operation
-------------

Software writes CONFIG, writes 1 to LOAD, waits for APPLY_PENDING and
LOAD_BUSY to read 0 with CONFIGURED 1, and sets ENABLE. The tracker then
processes each loaded slot in turn. To change the configuration, software
clears ENABLE, waits for IDLE, and loads again. After a core reset alone,
CONFIGURED reads 0 unless a load under way was kept (section 3.2), and
software then loads the configuration again before it sets ENABLE.
