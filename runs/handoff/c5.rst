Hand-off timing of run C5 (release 1.1)
=======================================

These tables are excerpts of ``timing.txt`` of the hand-off reports of both
revisions at both grades, written by ``make handoff`` (run H2, at a789a64)
on the build of the clean run C5 (commit 503b8ec), from its final databases
and sign-off runs (build/handoff-reports/REVISION and REVISION_1ghz). Slack
is in ps. The sign-off view times the top on the partitions' Liberty views;
the flat view times every level's final netlist and SPEF in one session.

base
----

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     216.01      0.00      7595       0    147.14      0.00  u_allocator.selection_input[1][19]$_DFFE_PP_/D (u_allocator.slot_start$_SDFF_PP0_/QN)
   func   SS     hold       45.03      0.00      7585       0     45.03      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   TT     setup     339.26      0.00      7595       0    312.72      0.00  rx_credit[7] (rst_n)
   func   TT     hold       31.21      0.00      7585       0     29.56      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   FF     setup     390.01      0.00      7595       0    368.50      0.00  rx_credit[7] (rst_n)
   func   FF     hold       10.81      0.00      7585       0      7.22      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)
   shift  SS     setup     249.64      0.00      7592       0    216.83      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       45.03      0.00      7585       0     45.03      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  TT     setup     339.26      0.00      7592       0    312.72      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       31.21      0.00      7585       0     29.56      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  FF     setup     390.01      0.00      7592       0    368.50      0.00  rx_credit[7] (rst_n)
   shift  FF     hold       10.81      0.00      7585       0      8.87      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)

base_1ghz
---------

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     105.01      0.00      7595       0     36.14      0.00  u_allocator.selection_input[1][19]$_DFFE_PP_/D (u_allocator.slot_start$_SDFF_PP0_/QN)
   func   SS     hold       45.03      0.00      7585       0     45.03      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   TT     setup     228.26      0.00      7595       0    201.72      0.00  rx_credit[7] (rst_n)
   func   TT     hold       31.21      0.00      7585       0     29.56      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   FF     setup     279.01      0.00      7595       0    257.50      0.00  rx_credit[7] (rst_n)
   func   FF     hold       10.81      0.00      7585       0      7.22      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)
   shift  SS     setup     138.64      0.00      7592       0    105.83      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       45.03      0.00      7585       0     45.03      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  TT     setup     228.26      0.00      7592       0    201.72      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       31.21      0.00      7585       0     29.56      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  FF     setup     279.01      0.00      7592       0    257.50      0.00  rx_credit[7] (rst_n)
   shift  FF     hold       10.81      0.00      7585       0      8.87      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)

eco
---

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     116.26      0.00      7611       0    116.26      0.00  u_allocator.selection_input[0][14]$_DFFE_PP_/D (u_allocator.g_input[7].u_input.won$_SDFF_PP0_/QN)
   func   SS     hold       42.72      0.00      7601       0     42.72      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   TT     setup     330.08      0.00      7611       0    301.26      0.00  rx_credit[7] (rst_n)
   func   TT     hold       29.11      0.00      7601       0     29.11      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   FF     setup     380.41      0.00      7611       0    357.02      0.00  rx_credit[7] (rst_n)
   func   FF     hold       10.23      0.00      7601       0      6.63      0.00  u_allocator.request_bitmap[1]$_DFF_P_/D (spine_req_bitmap_q[1]$_DFF_P_/QN)
   shift  SS     setup     241.38      0.00      7608       0    205.70      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       42.72      0.00      7601       0     42.72      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  TT     setup     330.08      0.00      7608       0    301.26      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       29.11      0.00      7601       0     29.11      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  FF     setup     380.41      0.00      7608       0    357.02      0.00  rx_credit[7] (rst_n)
   shift  FF     hold       10.23      0.00      7601       0      7.49      0.00  u_allocator.request_bitmap[1]$_DFF_P_/D (spine_req_bitmap_q[1]$_DFF_P_/QN)

eco_1ghz
--------

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup       5.26      0.00      7611       0      5.26      0.00  u_allocator.selection_input[0][14]$_DFFE_PP_/D (u_allocator.g_input[7].u_input.won$_SDFF_PP0_/QN)
   func   SS     hold       42.72      0.00      7601       0     42.72      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   TT     setup     219.08      0.00      7611       0    190.26      0.00  rx_credit[7] (rst_n)
   func   TT     hold       29.11      0.00      7601       0     29.11      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   func   FF     setup     269.41      0.00      7611       0    246.02      0.00  rx_credit[7] (rst_n)
   func   FF     hold       10.23      0.00      7601       0      6.63      0.00  u_allocator.request_bitmap[1]$_DFF_P_/D (spine_req_bitmap_q[1]$_DFF_P_/QN)
   shift  SS     setup     130.38      0.00      7608       0     94.70      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       42.72      0.00      7601       0     42.72      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  TT     setup     219.08      0.00      7608       0    190.26      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       29.11      0.00      7601       0     29.11      0.00  u_event_counters.count_q[220]$_SDFF_PP0_/SI (u_event_counters.count_q[159]$_SDFF_PP0_/QN)
   shift  FF     setup     269.41      0.00      7608       0    246.02      0.00  rx_credit[7] (rst_n)
   shift  FF     hold       10.23      0.00      7601       0      7.49      0.00  u_allocator.request_bitmap[1]$_DFF_P_/D (spine_req_bitmap_q[1]$_DFF_P_/QN)

