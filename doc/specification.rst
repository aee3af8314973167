=====================================
Midships-SVD tracker specification
=====================================

1 Design
========

Midships-SVD tracks, for each of 32 subcarrier groups of a slot, the four
dominant right singular vectors of the 32 x 8 downlink channel H of one
100 MHz carrier. The basis V (8 x 4, complex) of every group is refined by
subspace iteration, V' = orth(H^H H V), and each slot starts from the basis
that the previous slot left behind (warm start).

The work is spread over eight identical node partitions (``svd_node``), each
holding the rows of four base-station antennas. Node k computes the partial
Z_k = H_k^H (H_k V) with its own rows. The partials are summed along a reduce
chain from node 0 to node 7. The orthonormalizer in the top level
(``svd_top``) takes the Gram matrix of the sum Z, its Cholesky factor and the
inverse factor F, and returns Z and F along a broadcast chain from node 7 to
node 0. Every node then forms V' = Z F and writes it to its own basis store,
so that all eight nodes hold the same basis.

The block runs on the core clock ``clk`` at 1.125 GHz (889 ps). Its registers
are read and written over a 32-bit AHB-Lite port on the 500 MHz fabric clock
``hclk``. Channel rows enter on a 128-bit valid/ready stream and converged
bases leave on another.

1.1 Levels and parameters
-------------------------

The names below are used in the RTL, the constraints and the sign-off
configurations.

=================  ==========================================================
Item               Value
=================  ==========================================================
Top level          ``svd_top`` with ``u_node_0`` to ``u_node_7``
Partition          ``svd_node``, hardened once and placed eight times in R0
Core clock         ``clk``, 889 ps
Fabric clock       ``hclk``, 2.0 ns, asynchronous to ``clk``
Modes              ``func`` and ``shift`` (every clock at 10 ns)
Lane count         ``LANES`` = 1 (this implementation accepts 1 and 2)
Group slot         S = 384 / ``LANES`` cycles (384 cycles with one lane)
=================  ==========================================================

2 Number formats
================

All quantities are two's-complement integers with an implied scale. Complex
values carry the real part (I) in the lower field and the imaginary part (Q)
in the upper field. The formats are listed in the following table.

==========================  ============  ====================================
Quantity                    Width (I, Q)  Scale
==========================  ============  ====================================
Channel mantissa m          12, 12        h = m x 2^e
Row exponent e              4 unsigned    one per antenna row and group
Reference exponent E        4 unsigned    largest e of the group in the slot
Basis entry V               16, 16        Q1.15
Intermediate Y              18, 18        Y = Ym x 2^(e - 2)
Partial and summed Z        32, 32        Z = Zm x 2^(2E - 2)
Column exponent s_j         4 unsigned    Zs = Z >>> s_j
Scaled Z (Zs)               18, 18        integer
Gram entry g                18, 18        Q0.17 after the shift t
Factor mantissa f           18, 18        diagonal real, Q = 0
Write-back shift sh         5 unsigned    V' = (sum Zs f) >>> sh
==========================  ============  ====================================

Shifts written ``>>>`` are arithmetic and round towards minus infinity.
``sat(n)`` clamps to the n-bit two's-complement range. ``rnd(x, n)`` is
``(x + 2^(n-1)) >>> n``, rounding half up. ``bitlen(x)`` is the number of bits
of a non-negative x (``bitlen(0) = 0``).

3 Arithmetic
============

Every figure in this section is exact. The reference model in ``model/`` and
the RTL compute the same bits, and the testbench compares them bit for bit.

3.1 Phase A
-----------

For each local row i (0 to 3) and column j (0 to 3) of the group,

    Yacc_ij = sum over u = 0..7 of m_iu x V_uj      (complex, exact)

    Ym_ij = sat18(rnd(Yacc_ij, 13))

where m_iu is the channel mantissa of row i and user antenna u, and V_uj the
basis entry. The exponent of row i is carried by Y implicitly.

3.2 Phase B and exponent alignment
----------------------------------

Each term of phase B scales with twice its row's exponent. It is aligned to
the group's reference exponent E, sent in the start command, before it is
added.

    P_iuj = conj(m_iu) x Ym_ij                      (complex, exact)

    Zk_uj = sat32(sum over i = 0..3 of (P_iuj >>> 2 (E - e_i)))

A shift of 31 or more leaves only the sign. The two fraction bits of Ym act
as guard bits. With 12-bit mantissas, sat18 of Ym is reached only when a
row of eight mantissas at -2048-2048j meets a basis column whose entries
are all exactly -1-1j, within two LSB in total. No orthonormal column holds
such entries, but the write-back of phase C keeps the low 16 bits of each
part, so a column can wrap to -1-1j in every row when a slot's factor
clamps at its limit on a basis carried over from an earlier slot. The test
case ym_limit builds such a column in its second slot and saturates node
0's Ym in the third. sat32 of a node's own partial is not reached in
operation and bounds the width. The reduce adder of section 3.3 saturates
on full-scale channels of rank one.

3.3 Reduce chain
----------------

Each node adds its partial to the one arriving from upstream, per component,
with saturation: Z_out = sat32(Z_in + Zk). Node 0 adds to zero.

3.4 Orthonormalizer
-------------------

The orthonormalizer receives the summed Z (32 entries) of a group and
computes the factor in the following steps. All products are of 18-bit
operands.

1. Column exponents. For each column j, M_j is the largest of ``|x|`` over
   the I and Q parts of the eight entries Z_uj, where ``|x|`` is x for x >= 0
   and -x-1 otherwise. Then s_j = max(0, bitlen(M_j) - 17) and
   Zs_uj = Z_uj >>> s_j, which fits in 18 bits.

2. Gram matrix. For i <= j, G_ij = sum over u of conj(Zs_ui) x Zs_uj, exact.
   The diagonal is real.

3. Gram shift. Let b = bitlen(max_j G_jj). Then t = max(17, b - 17), raised
   by one where it is even, so t is odd. Each entry with i <= j is
   g_ij = G_ij >>> t, read as Q0.17, and g_ji = conj(g_ij). Its Q part can
   reach 2^17 and takes 19 bits.

4. Cholesky with pivot test. For j = 0 to 3, in Q0.34,

       d_j = g_jj x 2^17 - sum over k < j of l_jk x conj(l_jk)

   If d_j < 2^22 the column is deficient, and r_j = 0. Otherwise
   k_j = floor((34 - bitlen(d_j)) / 2), dm_j = (d_j << 2 k_j) >>> 17, which
   lies in [2^15, 2^17), and rm_j = rsqrt(dm_j) (section 3.5). Then, for
   i > j,

       n_ij = sat18(rnd(g_ij x 2^17 - sum over k < j of l_ik x conj(l_jk), 17))

       l_ij = sat18(rnd(n_ij x rm_j, 15 - k_j))

   and l_ij = 0 where column j is deficient. The entries l are Q0.17.

5. Shared factor exponent. K is the largest k_j of the columns that are not
   deficient, and 0 where all are.

6. Inverse factor. The diagonal is f_jj = rm_j >>> (K - k_j), and 0 for a
   deficient column. For each column j and i = j-1 down to 0,

       a_ij = sat18(rnd(sum over m = i+1..j of conj(l_mi) x f_mj, 17))

       f_ij = sat18(-rnd(a_ij x rm_i, 15 - k_i))

   and f_ij = 0 where row i is deficient. Entries below the diagonal are 0.

7. Write-back shift. sh = (t + 17) / 2 - K.

8. Restart offset. The orthonormalizer keeps a 3-bit restart offset r_g for
   each group g. Every r_g is 0 after a core reset and whenever a
   configuration is applied. When the factor of group g has a deficient
   column, r_g is first advanced by one, modulo 8, and the factor carries
   the advanced value. A factor without a deficient column carries r_g
   unchanged, and the nodes do not use it.

The result is sent as the factor of the group: the ten entries f_ij with
i <= j, the four column exponents s_j, the shift sh, the deficient mask and
the restart offset r.

A column is deficient when the group's channel has no energy in it after the
earlier columns are removed, for example a zero channel or one of rank below
four. The factor then ignores that column, and every node writes the unit
vector e_{(j+r) mod 8} into column j (section 3.6). A column that is
deficient in successive factors of its group therefore moves on by one unit
vector at each restart, never repeats the start that has just failed, and
tries all eight unit vectors within eight deficient factors. Tracking
resumes as soon as the channel returns.

The pivot test has a limit. Let sigma_1 be the largest singular value of the
group's channel, and sigma_j and v_j the singular value and right singular
vector that column j tracks. After one iteration from a start vector x, the
part of column j that the stronger columns do not explain has at least
``(sigma_j / sigma_1)^4 |<v_j, x>|^2`` of the column's energy. The column
scaling of step 1 makes the column's own energy the reference of the test,
and d_j is compared with 2^22 against D_j = g_jj x 2^17, which lies below
2^34. One unit vector can hold little of v_j, so a single start can fail
even where sigma_j is close to sigma_1. The eight unit vectors together hold
all of v_j's energy, so one of them holds at least 1/8 of it, and the
restarts reach that one within eight deficient factors. A column is
therefore tracked where ``(sigma_j / sigma_1)^4 / 8`` is at least 2^22 / D_j,
that is for sigma_1 / sigma_j up to 3.4 where D_j is 2^32 or more, and up to
4.8 at the largest D_j. Below that bound it can stay deficient after a cold
start, while the stronger columns are tracked as usual. The bound is a
guarantee, and random channels are tracked well beyond it. In the reference
model, of 1,000 random channels of rank four in each band of sigma_1 /
sigma_4 (row exponents 3, a cold start, 30 iterations), none kept a
deficient column up to a spread of 8, each being tracked within 12
iterations, and 5.4% kept one between 8 and 10. Where the basis is already
converged, the columns of Z are orthogonal and the limit does not apply. A
badly conditioned Z after a cold start can saturate factor entries, so that
the first slot's basis is far from orthonormal, and later iterations
recover. The reference model reproduces both behaviours exactly.

3.5 Reciprocal square root
--------------------------

``rsqrt`` takes dm in [2^15, 2^17), which stands for x = dm / 2^17, and gives
rm close to 2^15 / sqrt(x), in [2^15, 2^16]. All values are unsigned.

    y0 = T[dm >> 10]

    a  = (y0 x y0) >> 15

    b  = (dm x a) >> 17

    c  = 3 x 2^15 - b

    rm = (y0 x c) >> 16

The table holds T[n] = floor(2^15 / sqrt((n + 0.5) / 128) + 0.5) for n = 32
to 127. One Newton step takes the table's error of about 2^-8 to below
2^-13 (the model's self-test finds 2^-13.3 at worst).

3.6 Phase C and basis write-back
--------------------------------

Each node computes, for the group whose factor it holds,

    Zs_ui = Z_ui >>> s_i

    Cacc_uj = sum over i = 0..3 of Zs_ui x f_ij      (complex, exact)

    V'_uj = (Cacc_uj >>> sh) [15:0]                  (truncation)

The truncation keeps the low 16 bits of each part, so a value at or above
1.0 wraps. A deficient column j is written as the unit vector
e_{(j+r) mod 8}, with the restart offset r of the factor (section 3.4).
V'_uj is then 0x7FFF (I) and 0 (Q) where u = (j + r) mod 8, and 0
elsewhere.

The initial basis of a cold start is the unit matrix: V_uj is 0x7FFF where
u = j and 0 elsewhere.

4 Chains and beats
==================

4.1 Reduce chain
----------------

The reduce chain carries ``reduce_*_valid``, ``reduce_*_kind`` and 128 bits of
data. A partial beat (kind 0) holds two entries of Z in row order, entry
n = 4u + j. Beat b (0 to 15) holds entries 2b (bits 63:0) and 2b+1
(bits 127:64), each with I in the lower 32 bits. A basis beat (kind 1) is sent
only by node 7 and holds one row of the basis (section 4.5).

4.2 Broadcast chain
-------------------

The broadcast chain carries ``bcast_*_valid``, ``bcast_*_kind[1:0]`` and
128 bits of data. Its beat kinds are listed in the following table. Bits not
named are zero.

====  ==========  ============================================================
Kind  Beat        Fields
====  ==========  ============================================================
0     command     section 4.3
1     summed Z    [31:0] I, [63:32] Q, [68:64] entry n, [73:69] group
2     factor      beat index [127:126], group [125:121], fields below
3     channel     the channel beat as received (section 4.4)
====  ==========  ============================================================

The three factor beats carry the fields below. Complex fields hold I in the
lower 18 bits.

====  ========================================================================
Beat  Fields
====  ========================================================================
0     f00 [17:0], f11 [35:18], f22 [53:36], f33 [71:54], f01 [107:72],
      deficient mask [111:108] (bit j for column j), sh [116:112],
      restart offset r [119:117]
1     f02 [35:0], f03 [71:36], f12 [107:72], s_0 [111:108], s_1 [115:112]
2     f13 [35:0], f23 [71:36], s_2 [75:72], s_3 [79:76]
====  ========================================================================

A group's 32 Z beats are sent in entry order, and its factor beats follow
them. Beats of different groups never interleave.

4.3 Command beat
----------------

A command beat is decoded as in the following table.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
ab_valid      [0]         run phases A and B for ab_group
ab_group      [5:1]       group of phases A and B
ab_exponent   [9:6]       reference exponent E of ab_group
ab_cold       [10]        phase A uses the initial basis
c_valid       [11]        run phase C for c_group
c_group       [16:12]     group of phase C, the oldest factor held
swap          [17]        swap channel banks before phase A
read_valid    [18]        node 7 sends the basis of read_group
read_group    [23:19]     group whose basis is read out
============  ==========  ====================================================

A command with only c_valid is a drain command, and one with only read_valid
is a readout command.

4.4 Channel beat
----------------

A channel row covers the eight user antennas of one base-station antenna and
one group, and travels in two beats. The beat format at ``chan_data`` is given
in the following table.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
entry 0..3    [95:0]      entry p at [24p+23:24p], I in [11:0], Q in [23:12]
exponent      [99:96]     row exponent e
antenna       [104:100]   base-station antenna, 0 to 31
group         [109:105]   subcarrier group, 0 to 31
half          [110]       0 for user antennas 0 to 3, 1 for 4 to 7
reserved      [127:111]   zero
============  ==========  ====================================================

Node k stores the beats with antenna[4:2] = k. A slot consists of exactly
2,048 beats, one for each antenna, group and half, in any order. Both beats of
a row carry the same exponent. The node uses the exponent of the beat with
half 0, and the top's per-group maximum takes both.

4.5 Basis beat
--------------

A basis leaves as eight beats, one row u of V per beat in the order u = 0 to
7. Bits [32j+31:32j] hold V_uj with I in the lower 16 bits. ``basis_first``
is high on the first beat and ``basis_group`` names the group on every beat.

5 Node
======

5.1 Ports and stages
--------------------

Every node port is registered on entry and on exit, so a beat spends exactly
two cycles in a node. The reduce input register, the partial adder and the
reduce output register form the reduce path. The broadcast input register
feeds the broadcast output register directly, and the node's own use of a
broadcast beat starts from the input register.

5.2 Command timing
------------------

Node k applies each command 4k cycles after its broadcast input register
holds it. Node k receives a command 2 (7 - k) cycles after node 7, so node k
applies it 2k cycles after node 0, and its partial reaches node k exactly
when the upstream partial does. Commands follow each other at least S cycles
apart.

From the cycle in which it is applied, a command occupies the lanes for one
group slot in three windows of S / 3 cycles: phase C, then phase A, then
phase B. A window whose phase is not requested stays idle, so phase A and B
always keep the same offsets.

5.3 Lane order
--------------

Every lane is busy in every cycle of a requested phase. A chain is one output
entry with its terms. The lanes take L chains side by side, lane l the chain
with column index q L + l, and step through the terms together. The order is
given in the following table.

=====  ===================  ===============  =================================
Phase  Chains, outer first  Terms (inner)    Shared operand
=====  ===================  ===============  =================================
C      row u, column group  i = 0..3         Zs_ui from the result buffer
A      row i, column group  u = 0..7         m_iu
B      row u, column group  i = 0..3         conj(m_iu) and e_i
=====  ===================  ===============  =================================

Phase B therefore finishes the entries of Z in entry order, and one partial
beat leaves every 4 cycles with two lanes (8 with one).

5.4 Stores
----------

The node holds its data in seven SRAMs, each behind a wrapper, as listed in
the following table.

====================  ==========  =============================================
Store                 Macros      Map
====================  ==========  =============================================
Channel bank 0 and 1  4 x 256x64  bank b is SRAMs 2b and 2b+1; address
                                  8 group + 2 row + half; SRAM 2b holds entries
                                  0 and 1 of the beat, SRAM 2b+1 entries 2 and
                                  3, each [47:0], with the exponent in [51:48]
Basis                 2 x 256x64  SRAM p holds columns 2p and 2p+1 of row u at
                                  address 8 group + u, I and Q of column 2p in
                                  [31:0] and of column 2p+1 in [63:32]
Summed results        1 x 128x64  address 32 slot + n, one entry of Z a word
====================  ==========  =============================================

Channel beats are written into the idle bank as they pass. The active bank is
read only in the phase-C window, when the rows of the A/B group are loaded
into operand registers. The basis rows of the A/B group are loaded in the same
window, before the write-back of phase C begins, and a cold start loads the
initial basis in their place. Where c_group equals ab_group, the basis
registers take the rows from the write-back of phase C instead, so that phase
A uses the new basis.

5.5 Summed results and factors
------------------------------

The summed-result buffer and the factor registers hold four groups in
arrival order. A group's Z beats and factor beats fill the slot at the write
pointer, which advances after the third factor beat. Phase C reads the slot
at the read pointer, which advances at the end of the phase. The sequencer
issues phase C in the order in which factors were sent, and keeps at most
four groups between phase B and phase C.

5.6 Basis readout
-----------------

Node 7 serves read_valid. It reads the basis rows of read_group from both
basis SRAMs during the phase-A window, starting 16 cycles into it, after any
write-back of the same command has ended. The eight rows leave on its reduce
output as basis beats. The reduce chain is idle at node 7 in that window.
Other nodes ignore read_valid.

6 Sequencer
===========

6.1 Work
--------

The configuration gives the number of active groups (groups 0 to
``GROUPS - 1``) and the number of iterations per slot (``ITERS``). For each
slot the tracker runs ``ITERS`` iterations of every active group in passes:
pass 0 of every group in group order, then pass 1, and so on. After the C
phase of a group's last pass, its basis is read out. The first slot after a
configuration load starts every group cold.

6.2 Commands
------------

The sequencer issues a command when S cycles have passed since the previous
one and there is work for it. A command carries at most one A/B group, one
C group and one readout.

- Phase C is requested for the oldest group whose factor beats have been
  sent, unless a readout of that group is still pending.
- Phases A and B are requested for the next group-iteration in pass order
  when the active slot is loaded, the group has no iteration between phase B
  and phase C other than the one this command completes, fewer than four
  groups would then be held between phase B and phase C, and the tracker is
  enabled.
- A readout is requested for the oldest group whose last C phase has been
  issued, in an earlier command or in this one, when the output FIFO has room
  for eight more beats. The eight places are reserved when the command is
  issued.
- A bank swap is requested with the first A/B group of a slot, once every A/B
  phase of the previous slot has been issued and the next slot is loaded.

A readout never waits for phase A or B, so a held ``basis_ready`` delays only
readouts and the C phases of the groups concerned.

6.3 Channel input
-----------------

The channel slice registers each beat, counts the beats of the slot that is
loading and records the largest exponent of each group. After 2,048 beats it
stops taking beats until the swap that makes that slot active has been sent,
and for a further 32 cycles. Node 7 applies a swap 28 cycles after it
receives it, so no beat of the next slot can reach a bank that is still being
read. The input FIFO holds four beats.

6.4 Enable, drain and idle
--------------------------

The tracker is disabled while the core sees ENABLE at 0 or holds no applied
configuration, and during a fabric reset. When the tracker is disabled, no
phase A or B is started. The groups between phase B and phase C get their C
phases, and pending readouts are sent when the output FIFO allows. The
tracker is idle when it is disabled, no command is under way and no group or
readout is outstanding. IDLE does not wait for the output FIFO. Up to two
bases already in it can still leave, unchanged by a configuration applied
then. Enabling the tracker again resumes the active slot where it stopped.

7 Orthonormalizer
=================

The orthonormalizer holds the 32 entries of one group as they arrive on the
reduce chain and echoes each entry onto the broadcast chain as a Z beat. After
the last entry it finds the column exponents, accumulates the Gram matrix on
one complex multiply-accumulate unit, and computes the factor on the same
unit with one shared reciprocal square root, in a fixed schedule of 136
steps. The first factor beat leaves 139 cycles after the last Z entry. The
plan's budget of 120 cycles assumed two units, and the round trip with one
lane stays within its limit (section 10). The unit accepts the next group's
entries while it computes the factor, and keeps up with one group per slot of
384 cycles.

The broadcast register serves, in order of priority, commands, Z beats,
factor beats and channel beats.

8 Registers
===========

The register map, access rules and the outcome of accesses that meet on one
resource are given in the interface description (Midships-SVD interface,
section 3).

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

``clk`` drives every node and the top's datapath. ``hclk`` drives only the
AHB-Lite slave and its registers. Every register has a synchronous reset or
none. Only the reset synchronizer uses asynchronous flops.

The configuration crosses from ``hclk`` to ``clk`` as held data under a
four-phase request and acknowledge handshake, and status bits cross back
through two-stage synchronizers. The request reaches the core through two
``clk`` stages, and the acknowledge returns through two ``hclk`` stages. The
timing figures derived from these stages, here and in the interface
description, take the nominal clocks and allow one more cycle at each
crossing for a first stage that resolves late.

A write of 1 to LOAD sets LOAD_BUSY, a register of the fabric, and raises
the request if the synchronized acknowledge is low. While the acknowledge of
the previous load is still high, the load waits in the fabric with LOAD_BUSY
at 1, and the request rises once that acknowledge has fallen. The core
registers its acknowledge from the synchronized request and, at the ``clk``
edge at which the acknowledge rises, captures the held configuration into
its shadow. LOAD_BUSY and the request fall together at
the ``hclk`` edge after the fabric sees the synchronized acknowledge high.
The acknowledge then falls with the synchronized request, and the handshake
is at rest once that fall has returned to the fabric. The acknowledge and
the shadow are cleared only by the fabric reset, through its ``clk``
synchronizer, so a core reset does not end a handshake that is open
(interface, section 3.2).

9.2 Resets
----------

The two resets are described in the following table.

===========  ===================================================  ==============
Reset        Effect                                               Minimum length
===========  ===================================================  ==============
``rst_n``    clears the core (sequencer, nodes, orthonormalizer,  2 ``clk``
             FIFOs, restart offsets, applied configuration and    cycles
             the registers behind every status field but
             APPLY_PENDING, interface, section 3.2), keeps a
             load whose handshake is open and drops a captured
             load whose handshake has ended. ``chan_ready`` and
             ``basis_valid`` fall (interface, section 1.1).
``hresetn``  clears the AHB-Lite slave and its registers,         5 ``hclk``
             LOAD_BUSY and the load request among them, which     cycles
             disables the tracker, and clears the acknowledge
             and the configuration shadow in the core through
             its synchronized level
===========  ===================================================  ==============

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its output loads nine registers in the same cycle, one for the
top's core logic and one beside each node, and each node registers its copy
again on entry. All nodes therefore leave reset in the same cycle, one cycle
after the top's core logic, and the long wires to the nodes lie ahead of the
copies, within a full cycle of the top. ``hresetn`` is released on an
``hclk`` edge and is the slave's synchronous reset, so an access in the first
cycle after it ends is served. Apart from what the table lists, a reset of
one domain alone leaves the other domain's registers as they were.

Each minimum length covers what its reset must clear. ``rst_n`` sets both
stages of the reset synchronizer at once, and its two ``clk`` cycles
(1.78 ns) cover the two stages that release it. It clears no part of the
load handshake and nothing in ``hclk``, so it needs no time at the slower
clock. ``hresetn`` clears the fabric's registers at its first edge. Its level
reaches the core through two ``clk`` stages and one of resolution, and the
core clears its acknowledge and shadow one ``clk`` cycle later, at most four
``clk`` cycles (3.56 ns) after that edge and so within two ``hclk`` cycles.
The fall of the acknowledge returns through two ``hclk`` stages and one of
resolution. After five ``hclk`` cycles (10 ns) the handshake is therefore at
rest, and a load written in the first cycle after the reset crosses at once.

After ``rst_n`` alone, the core holds no configuration unless a load was
under way (interface, section 3.2). CONFIGURED then reads 0, and until a
configuration load completes, an AHB-Lite write that needs the core gets an
ERROR response.

9.3 Modes
---------

In mode ``func`` both clocks run at their full rate with ``scan_en`` and
``test_mode`` low. In mode ``shift`` every clock runs at 10 ns, ``scan_en``
and ``test_mode`` are high, and the SRAM wrappers hold their enables low.
``test_mode`` bypasses the reset synchronizer. Each node has two scan chains
on its ``scan_in`` and ``scan_out`` ports, and the top adds three chains on
``clk`` and one on ``hclk``, 20 in all.

Because ``scan_en`` is low in mode ``func``, no scan flop takes its scan
input there, and the setup paths from ``scan_in[0]`` to ``scan_in[18]`` are
false in that mode. Their hold paths stay timed. Flat timing checks that
every path from these inputs ends on the scan input of a flop whose scan
enable is held low.

10 Latency and throughput
=========================

The budgets follow from the two-cycle rule and one cycle per hop, as the
following table shows.

=============================================  ============  =====  =========
Path                                           Stages        Limit  Design
=============================================  ============  =====  =========
Node 0 reduce input to orthonormalizer input   8 x 2 + 1     17     17
Top broadcast register to node 0 SRAM write    1 + 14 + 1    18     18
                                               + 1 + 1
Group round trip, one group in flight          see below     600    568
=============================================  ============  =====  =========

With one lane the limit of the round trip is 600 cycles. The testbench
measures 568 (``test=round_trip``). The orthonormalizer takes 139 cycles to
its first factor beat and 5 more to its last, the factor crosses the
broadcast chain, the command is applied and S = 384 cycles of phases follow,
and the last partial beat crosses the reduce chain. The block sustains one
group-iteration every S cycles with all 32 groups active (``test=workload``).

11 Lane count and size
======================

The lane count is the one whose node comes nearest to the planned 25,000
cells at the first synthesis. The counts of that synthesis (Yosys mapped to
the ASAP7 RVT cells, clock gates and wrappers included) are given in the
following table.

=========  ============  ==============================================
``LANES``  Node cells    Largest units
=========  ============  ==============================================
1          24,884        multiplier 7,013, operand registers 8,186
2          33,598        multipliers 14,026, operand registers 7,936
=========  ============  ==============================================

One lane is therefore built. A group-iteration then takes S = 384 cycles,
which meets the throughput target of 384 lane cycles per group-iteration,
and the round-trip limit is 600 cycles.

The flow's synthesis (scan flops and repair not yet counted) gives the
sizes in the following table, which correct the planned estimates.

=========  ============  ==============================================
Level      Planned       Flow synthesis
=========  ============  ==============================================
Node       25,000        35,405 (operand registers 11,574, multiplier
                         10,627)
Top        17,000        40,044 (orthonormalizer 29,581)
=========  ============  ==============================================

12 Implementation limits
========================

This implementation accepts ``LANES`` of 1 and 2. Three lanes need lanes that
cross phase boundaries within a command, which is not built.

13 RTL freeze
=============

The RTL in rtl/ is frozen. A change to it repairs a failing test, a review
finding or a fault shown by a timing or sign-off report, and names that
reason in its commit. The frozen design and the late change are then built
and signed off again from the changed RTL. The late change of the basis
write-back is an ECO on the frozen design's database, with its RTL as a
patch in eco/ applied to a copy.

14 Late change: rounded basis write-back
========================================

The late change replaces the truncation of the basis write-back by rounding
half to even with saturation. Truncation lowers every stored part by half an
LSB on average, and over many warm-started slots this bias turns the basis
away from the place where the exact iteration would hold it. The change is
made as an ECO on the frozen node (section 13).

14.1 Rule
---------

Phase C forms Cacc_uj and takes sh from the factor as in section 3.6. The
frozen write-back keeps bits sh + 15 down to sh of each part of Cacc_uj,
which is the truncated value Cacc_uj >>> sh taken modulo 2^16. The new
write-back cuts at the same bit sh and treats the I and Q parts separately.
For each part x,

    q = x >>> sh

    r = x - q x 2^sh                                 (0 <= r < 2^sh)

    n = q + 1 where r > 2^(sh-1), or where r = 2^(sh-1) and q is odd,
    and n = q otherwise

    V'_uj = sat16(n)

A value exactly halfway between two codes therefore goes to the even one. In
bits of x, n = q + 1 where bit sh - 1 is set and either bit sh or a bit below
sh - 1 is set. The factor gives sh from 12 to 20 (section 3.4), so bit
sh - 1 always exists.

The saturation follows the rounding and clamps n to the range -32768 to
32767, so every part of 32767.5 LSB or more is stored as 0x7FFF. The most
negative code 0x8000 (-1.0) is a valid result. A part that rounds to -32768
is stored as 0x8000, and so is every part that rounds below it. No result
wraps.

The following table gives examples under both rules, with the value
x / 2^sh in LSB of Q1.15.

==========  ===================  ===================
x / 2^sh    Truncation (frozen)  New rule
==========  ===================  ===================
2.5         2                    2
3.5         3                    4
-2.5        -3                   -2
-3.5        -4                   -4
32767.5     32767 (0x7FFF)       32767 (0x7FFF)
32768.25    -32768 (0x8000)      32767 (0x7FFF)
-32767.5    -32768 (0x8000)      -32768 (0x8000)
-32768.5    32767 (0x7FFF)       -32768 (0x8000)
-32769.5    32766 (0x7FFE)       -32768 (0x8000)
==========  ===================  ===================

14.2 Unchanged behaviour
------------------------

The rule applies to every use of the new basis. That is the word written to
the basis store, and the rows that phase A takes from the write-back where
c_group equals ab_group (section 5.4). The restart rule is kept. A deficient
column is written as the unit vector of section 3.6, e_{(j+r) mod 8}, and a
cold start loads the unit matrix. Neither is rounded.

Everything else stays as specified for the frozen design. The number formats,
the computation of Cacc_uj and sh, the beat formats and the node's ports are
unchanged. Basis words are written and read out in the same cycles as
before, so the latency and throughput of section 10 hold. No other unit
changes.

Because no column wraps, the path of section 3.2 that drives Ym to its limit
no longer occurs in that case. Under the new rule the second slot of the
case ym_limit saturates basis entries at both limits instead. A column can
still reach -1-1j when f_jk saturates, and the directed case ym_clamp of the
late change builds one, against which node 0 clamps the Q part of Ym.

14.3 Drift on a static channel
------------------------------

On a static channel the exact iteration holds a converged basis fixed except
for the phase of each column, which no iteration corrects, so rounding errors
add up in the phases. Under truncation every error has the same sign on
average and the basis turns steadily. Under the new rule the errors have no
bias and largely cancel.

The case drift runs four groups of a static channel of rank four for eight
slots with ITERS 15. Its generator prints ``FIGURE writeback_drift_lsb``,
the largest difference in LSB between the basis read out in the first slot
and the one read out in the last slot, over the I and Q parts of every entry
of every active group. The same figure under truncation is printed as
``FIGURE writeback_drift_truncation_lsb``. The figure follows from the
expected basis beats, so a testbench that passes the case finds the same
value. Both are given in the following table, with the figure after each
slot.

================================  =====  =================================
Figure                            Value  After slots 0 to 7
================================  =====  =================================
writeback_drift_lsb               9      0, 5, 5, 8, 8, 10, 9, 9
writeback_drift_truncation_lsb    90     0, 13, 24, 38, 47, 60, 73, 90
================================  =====  =================================

Truncation moves the basis by about 13 LSB in every slot of 15 iterations,
while the new rule keeps it within 10 LSB of the first slot's basis.

14.4 Verification
-----------------

The reference model takes the rule as an option, with truncation for the
frozen cases. The cases of the new rule are kept apart from the frozen ones,
so the frozen testbench never reads them (Midships-SVD test cases of the late
change). They repeat every frozen tracker case and the node vectors with the
bases of the new rule. Directed cases add ties of both signs and both
parities of q, values that round up into saturation, values at and below the
most negative code, and the drift case.
