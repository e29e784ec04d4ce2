Hand-off timing of run C6 (release 1.2)
=======================================

These tables are excerpts of ``timing.txt`` of the hand-off reports of both
revisions at both grades, written by ``make handoff`` (run H3, at 27e8e36)
on the build of the clean run C6 at the same commit, from its final databases
and sign-off runs (build/handoff-reports/REVISION and REVISION_1ghz). Slack
is in ps. The sign-off view times the top on the partitions' Liberty views;
the flat view times every level's final netlist and SPEF in one session.

base
----

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     224.06      0.00      7595       0    167.85      0.00  u_allocator.g_input[6].u_input.gnt_last$_SDFF_PP0_/D (u_allocator.slot_start$_SDFF_PP0_/QN)
   func   SS     hold       31.12      0.00      7585       0     29.29      0.00  u_allocator.g_input[7].u_input.entry[0][2]$_DFFE_PP_/SI (u_allocator.g_input[7].u_input.entry[0][3]$_DFFE_PP_/QN)
   func   TT     setup     334.89      0.00      7595       0    306.88      0.00  rx_credit[7] (rst_n)
   func   TT     hold       16.05      0.00      7585       0     15.30      0.00  u_axi_lite_slave.rdata_q[17]$_SDFFCE_PP0P_/SI (u_axi_lite_slave.rdata_q[16]$_DFFE_PP_/QN)
   func   FF     setup     387.80      0.00      7595       0    365.51      0.00  rx_credit[7] (rst_n)
   func   FF     hold        6.80      0.00      7585       0      6.80      0.00  u_event_counters.count_q[503]$_SDFF_PP0_/SI (u_event_counters.count_q[507]$_SDFF_PP0_/QN)
   shift  SS     setup     242.34      0.00      7592       0    206.84      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       31.12      0.00      7585       0     29.29      0.00  u_allocator.g_input[7].u_input.entry[0][2]$_DFFE_PP_/SI (u_allocator.g_input[7].u_input.entry[0][3]$_DFFE_PP_/QN)
   shift  TT     setup     334.89      0.00      7592       0    306.88      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       16.05      0.00      7585       0     16.05      0.00  u_axi_lite_slave.rdata_q[17]$_SDFFCE_PP0P_/SI (u_axi_lite_slave.rdata_q[16]$_DFFE_PP_/QN)
   shift  FF     setup     387.80      0.00      7592       0    365.51      0.00  rx_credit[7] (rst_n)
   shift  FF     hold        6.80      0.00      7585       0      6.80      0.00  u_event_counters.count_q[503]$_SDFF_PP0_/SI (u_event_counters.count_q[507]$_SDFF_PP0_/QN)

base_1ghz
---------

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     113.06      0.00      7595       0     56.85      0.00  u_allocator.g_input[6].u_input.gnt_last$_SDFF_PP0_/D (u_allocator.slot_start$_SDFF_PP0_/QN)
   func   SS     hold       31.12      0.00      7585       0     29.29      0.00  u_allocator.g_input[7].u_input.entry[0][2]$_DFFE_PP_/SI (u_allocator.g_input[7].u_input.entry[0][3]$_DFFE_PP_/QN)
   func   TT     setup     223.89      0.00      7595       0    195.88      0.00  rx_credit[7] (rst_n)
   func   TT     hold       16.05      0.00      7585       0     15.30      0.00  u_axi_lite_slave.rdata_q[17]$_SDFFCE_PP0P_/SI (u_axi_lite_slave.rdata_q[16]$_DFFE_PP_/QN)
   func   FF     setup     276.80      0.00      7595       0    254.51      0.00  rx_credit[7] (rst_n)
   func   FF     hold        6.80      0.00      7585       0      6.80      0.00  u_event_counters.count_q[503]$_SDFF_PP0_/SI (u_event_counters.count_q[507]$_SDFF_PP0_/QN)
   shift  SS     setup     131.34      0.00      7592       0     95.84      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       31.12      0.00      7585       0     29.29      0.00  u_allocator.g_input[7].u_input.entry[0][2]$_DFFE_PP_/SI (u_allocator.g_input[7].u_input.entry[0][3]$_DFFE_PP_/QN)
   shift  TT     setup     223.89      0.00      7592       0    195.88      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       16.05      0.00      7585       0     16.05      0.00  u_axi_lite_slave.rdata_q[17]$_SDFFCE_PP0P_/SI (u_axi_lite_slave.rdata_q[16]$_DFFE_PP_/QN)
   shift  FF     setup     276.80      0.00      7592       0    254.51      0.00  rx_credit[7] (rst_n)
   shift  FF     hold        6.80      0.00      7585       0      6.80      0.00  u_event_counters.count_q[503]$_SDFF_PP0_/SI (u_event_counters.count_q[507]$_SDFF_PP0_/QN)

eco
---

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup     122.70      0.00      7611       0    122.70      0.00  u_allocator.selection_input[1][23]$_DFFE_PP_/D (u_allocator.g_input[1].u_input.unicast0$_SDFF_PP0_/QN)
   func   SS     hold       28.35      0.00      7601       0     28.35      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   func   TT     setup     328.00      0.00      7611       0    304.41      0.00  rx_credit[1] (rst_n)
   func   TT     hold       13.31      0.00      7601       0     13.31      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   func   FF     setup     379.64      0.00      7611       0    362.79      0.00  rx_credit[1] (rst_n)
   func   FF     hold        5.63      0.00      7601       0      5.63      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  SS     setup     239.66      0.00      7608       0    204.51      0.00  rx_credit[1] (rst_n)
   shift  SS     hold       28.35      0.00      7601       0     28.35      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  TT     setup     328.00      0.00      7608       0    304.41      0.00  rx_credit[1] (rst_n)
   shift  TT     hold       13.31      0.00      7601       0     13.31      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  FF     setup     379.64      0.00      7608       0    362.79      0.00  rx_credit[1] (rst_n)
   shift  FF     hold        5.63      0.00      7601       0      5.63      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)

eco_1ghz
--------

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup      11.70      0.00      7611       0     11.70      0.00  u_allocator.selection_input[1][23]$_DFFE_PP_/D (u_allocator.g_input[1].u_input.unicast0$_SDFF_PP0_/QN)
   func   SS     hold       28.35      0.00      7601       0     28.35      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   func   TT     setup     217.00      0.00      7611       0    193.41      0.00  rx_credit[1] (rst_n)
   func   TT     hold       13.31      0.00      7601       0     13.31      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   func   FF     setup     268.64      0.00      7611       0    251.79      0.00  rx_credit[1] (rst_n)
   func   FF     hold        5.63      0.00      7601       0      5.63      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  SS     setup     128.66      0.00      7608       0     93.51      0.00  rx_credit[1] (rst_n)
   shift  SS     hold       28.35      0.00      7601       0     28.35      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  TT     setup     217.00      0.00      7608       0    193.41      0.00  rx_credit[1] (rst_n)
   shift  TT     hold       13.31      0.00      7601       0     13.31      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
   shift  FF     setup     268.64      0.00      7608       0    251.79      0.00  rx_credit[1] (rst_n)
   shift  FF     hold        5.63      0.00      7601       0      5.63      0.00  u_allocator.g_input[3].u_input.taken_output[0]$_DFF_P_/SI (u_allocator.g_input[3].u_input.taken_output[2]$_DFF_P_/QN)
