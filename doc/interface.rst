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

``chan_ready`` and ``basis_valid`` are low from the cycle in which ``rst_n``
falls until the core has left reset, so no beat is taken or offered while the
core is in reset. A basis that was partly sent when ``rst_n`` fell is not
completed. The precoder drops an incomplete basis when ``basis_first`` next
arrives, and ``basis_group`` names the group of every beat.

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
Unlisted bits read as zero.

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
IDLE           the tracker is disabled and has nothing outstanding
RUNNING        the core sees ENABLE high
CONFIGURED     the core holds a configuration loaded since its last reset
APPLY_PENDING  the core holds a loaded configuration that is not yet applied
LOAD_BUSY      a load is crossing to the core (hclk side)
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
return the whole word. Writes to read-only or unlisted addresses are ignored
with an OKAY response.

3.2 Rules and outcomes
----------------------

The following table gives every case in which an access is refused, and the
outcome where requests meet on one resource. A refused write changes nothing.

=====================================================  =======================
Case                                                   Outcome
=====================================================  =======================
Write of a size other than 32 bits                     ERROR
Write to CONFIG with GROUPS outside 1 to 32 or ITERS    ERROR
of 0
Write to CONFIG or LOAD while LOAD_BUSY is 1           ERROR
Write to LOAD while CORE_ALIVE is 0                    ERROR
Write to CTRL that sets ENABLE while CONFIGURED is 0   ERROR
Load while the tracker runs or drains                  captured at once,
                                                       applied when the
                                                       tracker is idle
A second load before the first is applied              the later one replaces
                                                       it
Write to CONFIG while a captured load waits            changes only the next
                                                       load
``basis_ready`` held low                               readouts and the C
                                                       phases of their groups
                                                       wait, nothing is lost
                                                       or repeated
``hresetn`` alone                                      ENABLE and CONFIG take
                                                       their reset values, the
                                                       tracker drains and
                                                       idles, a load not yet
                                                       applied is dropped, the
                                                       applied configuration
                                                       stays and CONFIGURED
                                                       reads 1
``rst_n`` alone                                        the core loses its
                                                       configuration and its
                                                       work, CONFIGURED reads
                                                       0, a load under way
                                                       completes after the
                                                       reset
Both resets together                                   every register takes
                                                       its reset value
=====================================================  =======================

A load is captured by the core within eight ``clk`` cycles of the write to
LOAD, and LOAD_BUSY falls within eight ``hclk`` cycles of it, once the
handshake has returned to rest. A load that arrives while the core holds no
applied configuration, for example after a core reset, is applied at once. An applied configuration restarts the
active slot from its first pass with a cold start, so groups of that slot
that were read out before are read out again. DEFICIENT is cleared when a
configuration is applied.

3.3 Operation
-------------

Software writes CONFIG, writes 1 to LOAD, waits for APPLY_PENDING and
LOAD_BUSY to read 0 with CONFIGURED 1, and sets ENABLE. The tracker then
processes each loaded slot in turn. To change the configuration, software
clears ENABLE, waits for IDLE, and loads again. After a core reset alone,
CONFIGURED reads 0 and software loads the configuration again before it sets
ENABLE.
