First whole sign-off of both levels
===================================

`make signoff` rebuilt both levels to GDS on commit 371bc84 and ran the whole sign-off command at the partition, then at the top, in both modes.

======================  =========  ================================================================
level                   passed     failed
======================  =========  ================================================================
ec_pair                 26         gatesim (1 of 24 runs), crossings (1 item), record
greengage_ec            23         gatesim, equiv, rtl, structure, crossings, drc, levels, record
======================  =========  ================================================================

Slack, clocks, electrical, routing, antenna, power, IR drop, LVS and mutants pass at both levels, and DRC passes at the partition.

Lines from the reports:

::

    ec_pair gatesim final/test=latency: scan cycle 12: dec_sample0 is -944, expected -816
    ec_pair crossings unlisted/func: rst_n (asynchronous) to u_reset_sync.sync_n (clk_sym)
    greengage_ec equiv macros: 8 of 368 macro inputs differ: u_pair3/scan_in[0], ...
    greengage_ec structure latch: 19 latches not listed: scan_lockup_0_1, ...
    greengage_ec drc rule/NW.b1: 738 markers at (1542.48, 1532.79), (1513.20, 1532.79), ...

Diagnosis and the fixes that follow:

* gatesim: the latency run's scan-clocking section predicts the RTL, where scan_en only opens the gates. In the routed netlists scan_en also turns every flop into a shift stage, so the outputs differ. The section needs an expectation that holds for both, or must drive scan_en low while it checks clocking.
* equiv and rtl at the top: the layout feeds the partitions' scan_in pins from lockup latches, which the RTL lacks. The [[inserted]] entry must name those pins.
* structure: the lockup latches need an [[allow]] latch entry.
* crossings: the drafts in the report give the reset and handshake entries to write.
* drc at the top: the markers sit at x = 1513.20 and 1542.48, the partition edges beside the channel, where the channel's rows put wells within 1.8 to 3.2 um of the partitions' wells. The channel rows must stop further from the partitions, or hold no cells but the repeaters with their own well spacing.

Not run: the release bars; the top's DRC took the main and extra rules on the merged GDS.
