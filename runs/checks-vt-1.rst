==============================================
Run checks-vt-1: own checks on the final top
==============================================

Run checks-vt-1 ran the own checks of commit 5eefff0 on the final layouts
of runs top-vt-1 and node-eco-4, as in run checks-eco-2. Flat timing ran
one sta session at a time. The results are given in the following table.

========  ==========  ========  ===========  =========
Run       Setup WNS   Hold WNS  Insertion    Skew
========  ==========  ========  ===========  =========
ss func   +13.4 ps    +20.2 ps  648.8 ps     132.2 ps
ss shift  met         +20.2 ps  648.8 ps     132.2 ps
ff func   +215.7 ps   +6.2 ps   469.9 ps     103.5 ps
ff shift  met         +6.2 ps   469.9 ps     103.5 ps
========  ==========  ========  ===========  =========

Setup and hold are met across both levels at every corner and mode, and
the scan inputs' proof passes (19 paths). Insertion delay at SS and skew
at both corners stay over their limits, with the clock arrivals of run
checks-eco-2, since the swaps changed no clock cell.

.. code-block:: text

   ok   19 paths from scan_in[0] to scan_in[18] end on SI pins whose SE is held at 0
   ok   setup worst slack 13.4 ps, TNS 0.0 ps (setup.rpt)
   ok   hold worst slack 20.2 ps, TNS 0.0 ps (hold.rpt)
   FAIL insertion delay 648.8 ps at u_node_4/g_lane[0].u_lane/u_cmul18/g_product[1].g_slice[3].partial[10]$_DFF_P_/CLK (limit 595 ps)
   FAIL skew 132.2 ps over 56211 sinks, 516.6 to 648.8 ps (limit 100 ps)

The reduce chain counts 17 stages and the broadcast chain 18, every node
2. Node utilization is 51.4%, the channels 10.0 um, and the SLVT shares
19.5% (node), 20.7% (top) and 19.6% (both levels). All 20 chains of the
top shift.
