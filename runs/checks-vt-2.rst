===========================================================
Run checks-vt-2: own checks on the layouts at frozen outline
===========================================================

Run checks-vt-2 ran the project's own checks (scripts of commit f4b3034,
with ``make -o`` so that no stage was rebuilt) on the final layouts of runs
top-vt-2 and node-eco-6, and ``make views`` on them (commit 1c83190).

1 Flat timing
=============

Flat timing reads both levels' netlists, each node as a copy of the node's
netlist with its SPEF, one sta session a corner and mode.

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
Setup, func                 +15.9 ps        +212.5 ps
Hold, func and shift        +25.2 ps        +4.4 ps
Insertion (limit 595 ps)    539.9 ps        365.9 ps
Skew (limit 100 ps)         103.0 ps        74.2 ps
Node roots                  292.4 to 294.1  205.3 to 206.5
Nodes' sinks                463.5 to 539.9  316.8 to 365.9
Top's sinks                 436.8 to 525.3  291.8 to 357.1
Node tree, latest and span  245.9, 74.8 ps  not judged
==========================  ==============  ==============

The trunk meets its budgets: 294.1 ps at most to a node's root buffer at
SS against 320 ps, and the eight roots within 1.7 ps (1.2 ps at FF). The
skew at SS misses by 3.0 ps. Its earliest sinks are the multiply-accumulate's
operand registers, which the column tree puts 45 ps ahead of the others for
the 18 x 9 partial products. Each node's tree spans 74.8 ps against its
budget of 70 ps. The worst clock slew on the tree, which no SDC limits,
is 104.6 ps at SS at the input of ``clock_trunk_26``, the buffer midway on
the trunk's 460 um branch to the top's strip.

    FAIL skew 103.0 ps over 56211 sinks, 436.8 to 539.9 ps (limit 100 ps)
    ok   trunk: node roots 292.4 to 294.1 ps, spread 1.7 ps (budgets 320 ps and 15 ps)
    FAIL top sinks 436.8 to 525.3 ps within the nodes' 463.5 to 539.9 ps

2 Other checks
==============

=========================  ==============================================
Check                      Result
=========================  ==============================================
Layout figures             node utilization 52.95%, channels 10.038 um,
                           SLVT 19.4% (node), 20.6% (top), 19.5% (both)
Latency stages             reduce 17, broadcast 18
Top floorplan              passes: 219,417 um2, 2.05, strip 68.10 um filled
                           to 28%, pins by budget
Scan shift                 2 node and 20 top chains pass
Hand-off SDC               each level, mode and corner stands alone,
                           every slack within 0.001 ps of the mode SDC's
=========================  ==============================================
