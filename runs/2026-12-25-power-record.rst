.. ============================================================================
.. 2026-12-25-power-record.rst
.. Power of both levels by function and cause
.. ============================================================================

==========================================
Run record: power by function and cause
==========================================

1. Method
=========

The figures come from run ``release-1.0-3`` (commit f5b076d); no power run was
made. For each level, ``scripts/power_record.py`` reads the sign-off power
table (``power/instances.tsv``: internal, switching and leakage power of each
instance at TT in mode func, on the workload run ``+test=workload`` of the
level's own testbench), that run's gate-level activity
(``activity/activity.tcl``: toggle rate and duty of each pin), the routed
netlist ``6_final.v`` and the report's power figures. The ``--release`` runs
wrote the same power tables and activity files, byte for byte. The script
matches each netlist instance to a row of the same cell, puts each row in one
row of one table below, and fails unless the parts sum to the report's
``power_mw``, and the clock tree, registers, macros and the three power
columns to the report's ``clock_power_mw``, ``sequential_power_mw``,
``macro_power_mw`` and column figures, within 0.001 mW. The clock tree is
every cell that a clock port reaches through buffers and clock gates. A
register group is a flop's RTL name with bit and generate indices stripped.
An inserted buffer, known by its name (``rebuffer``: repair; ``input``,
``output``, ``port_buffer``: port; ``load_slew``; ``hold``; ``max_length``,
``scan_out_buffer``: other), counts under the original driver of its net,
traced back through any chain of buffers and inverters. A driving gate, like
the rest of the logic, is named by the register groups, ports, macro pins and
clock-gate enables that its cone reaches. The macros count their Liberty power
and the 3.5 mW each that ``power.macro_mw`` of the partition's limits adds.
The top's power table lists the eight ``grf_slice`` copies at 0 W; as in the
report's ``macro_power_mw``, each counts with the 54.194 mW of the
partition's own run. Not analysed: glitch power (the activity run has no cell
delays), corners and modes other than TT func, the macros' real power, the
partitions under the top's workload (section 4), and the split of switching
power between wires and pins. The tables are rounded to 0.001 mW, so a sum
can differ from its rows in the last digit; the script sums unrounded
figures. With ``B`` the run's build folder, the commands were:

.. code-block:: sh

   python3 scripts/power_record.py --macro-mw 3.5 \
       $B/signoff/grf_slice/power/instances.tsv \
       $B/signoff/grf_slice/activity/activity.tcl \
       $B/grf_slice/6_final.v $B/signoff/grf_slice/report.json
   python3 scripts/power_record.py --block $B/signoff/grf_slice/report.json \
       $B/signoff/galjoen_rf/power/instances.tsv \
       $B/signoff/galjoen_rf/activity/activity.tcl \
       $B/galjoen_rf/6_final.v $B/signoff/galjoen_rf/report.json

Both exited 0, with the parts at the reports' 54.194 mW and 448.986 mW. The
script was seen to fail on bad input: given the partition's power table cut
at 5,000,000 bytes, in the middle of a line, it stopped with exit 2, and with
``--macro-mw 3.0`` it printed the tables and exited 1:

.. code-block:: text

   power_record: FAIL: /tmp/instances.tsv: cannot read line 97251: 4 fields, the header has 6
   power_record: FAIL: the parts sum to 50.1936 mW, the report's power_mw is 54.1936 mW
   power_record: FAIL: the macros and partitions sum to 39.8734 mW, the report's macro_power_mw is 43.8734 mW

2. Partition
============

The partition's 54.194 mW splits as below, the columns being the power
table's own; the macros are 81% of it.

================ ====== ======== ========= ======= ====== =====
Part              Cells Internal Switching Leakage     mW Share
================ ====== ======== ========= ======= ====== =====
macros                8   14.729     0.113   1.031 43.873 81.0%
registers         6,415    2.956     0.585   0.002  3.544  6.5%
clock tree          502    1.091     1.309   0.003  2.404  4.4%
inserted buffers  5,479    0.592     1.536   0.002  2.129  3.9%
other logic      15,142    0.600     1.642   0.002  2.244  4.1%
physical cells   96,778    0.000     0.000   0.000  0.000  0.0%
================ ====== ======== ========= ======= ====== =====

The macros are the eight ``fakeregfile_128x64`` at their Liberty power, and
the 3.5 mW each that the sign-off adds.

======================================================== ===== ======
Row                                                      Cells     mW
======================================================== ===== ======
fakeregfile_128x64, added by the sign-off at 3.5 mW each     8 28.000
fakeregfile_128x64, Liberty                                  8 15.873
======================================================== ===== ======

The clock tree by level, each leaf by what feeds it; a level counts cells from
the clock port, sinks are the clock pins of registers, macros and partitions
that a row drives, and switching is the part of its power that charges the nets it
drives.

======================================= ===== ===== ===== ========= =====
Row                                     Level Cells Sinks Switching    mW
======================================= ===== ===== ===== ========= =====
clock_root                                  1     2     0     0.044 0.072
clock_trunk                                 2    16     0     0.250 0.400
clock_drive                                 3     8     0     0.139 0.168
clock gate u_opd_gate*                      3     3     0     0.068 0.082
clock gate u_mrf_b*_h*.u_write_gate         3     8     8     0.039 0.066
clock gate u_mrf_b*_h*.u_read_gate          3     8     8     0.028 0.051
clock gate u_cache.g_orf[].u_gate           3    32     0     0.014 0.045
clock gate u_cache.g_lrf[].u_gate           3     8     0     0.023 0.037
clock gate u_result_gate                    3     1     0     0.023 0.028
clock_leaf, ungated                         4    64   783     0.329 0.803
clock_leaf under u_opd_gate*                4    24   384     0.205 0.368
clock_leaf under u_result_gate              4     8   128     0.051 0.110
clock_leaf under u_cache.g_lrf[].u_gate     4    64 1,024     0.057 0.102
clock_leaf under u_cache.g_orf[].u_gate     4   256 4,096     0.040 0.074
======================================= ===== ===== ===== ========= =====

Each register group, with its flops' own power (clock pins included); clocked
is the share of cycles with an edge at its flops, Q the transitions a cycle
and high the share of the time at 1, means over the flops, and leaf the power
of the clock leaves that drive it, shared out by clock pin (counted in the
clock tree, not here).

======================= ===== ===== =========== ======= ===== ===== =======
Group                   Flops    mW mW per flop Clocked     Q  High Leaf mW
======================= ===== ===== =========== ======= ===== ===== =======
u_cache.g_lrf[].entry_q 1,024 0.486     0.00047   0.088 0.040 0.387   0.102
last_result_q             128 0.383     0.00299   0.997 0.453 0.390   0.110
opd_src0_q                128 0.305     0.00238   0.895 0.393 0.369   0.123
opd_src1_q                128 0.301     0.00235   0.898 0.397 0.371   0.122
opd_src2_q                128 0.300     0.00234   0.897 0.397 0.372   0.123
res_input_q               128 0.292     0.00228   1.000 0.454 0.391   0.122
res_second_q              128 0.292     0.00228   1.000 0.454 0.391   0.129
load_data_q               128 0.215     0.00168   1.000 0.156 0.394   0.136
u_cache.g_orf[].entry_q 4,096 0.195     0.00005   0.016 0.007 0.386   0.074
orf_pick_q                 96 0.141     0.00147   1.000 0.014 0.007   0.107
orf_fill_q                 96 0.141     0.00147   1.000 0.011 0.005   0.097
imm_q                      32 0.107     0.00335   1.000 0.454 0.386   0.032
dec_imm_q                  32 0.074     0.00230   1.000 0.454 0.386   0.031
dec_rd_row_q               28 0.058     0.00208   1.000 0.211 0.121   0.028
dec_src_index_q            15 0.040     0.00270   1.000 0.375 0.255   0.017
lrf_pick_q                 24 0.037     0.00153   1.000 0.044 0.022   0.026
dec_src_sel_q               9 0.028     0.00309   1.000 0.459 0.360   0.010
bank_pick_q                12 0.022     0.00180   1.000 0.163 0.090   0.013
dec_res_row_q               7 0.020     0.00290   1.000 0.499 0.499   0.007
dec_ld_row_q                7 0.018     0.00259   1.000 0.319 0.171   0.007
dec_src_bank_q              6 0.013     0.00216   1.000 0.296 0.180   0.006
dec_rd_en_q                 4 0.010     0.00252   1.000 0.365 0.243   0.004
dec_res_slot_q              3 0.009     0.00295   1.000 0.500 0.501   0.003
imm_pick_q                  3 0.007     0.00250   1.000 0.158 0.087   0.003
opd_load_q                  3 0.006     0.00212   1.000 0.180 0.897   0.003
load_mask_q                 4 0.006     0.00156   1.000 0.074 0.875   0.004
dec_src_fill_q              3 0.006     0.00201   1.000 0.288 0.175   0.003
dec_src_load_q              3 0.006     0.00199   1.000 0.180 0.897   0.003
dec_res_bank_q              2 0.005     0.00272   1.000 0.505 0.497   0.002
dec_late_q                  3 0.005     0.00167   1.000 0.073 0.038   0.004
dec_ld_bank_q               2 0.005     0.00232   1.000 0.318 0.170   0.002
dec_ld_wr_q                 1 0.003     0.00281   1.000 0.594 0.343   0.001
dec_res_lrf_q               1 0.002     0.00237   1.000 0.413 0.703   0.001
dec_res_wr_q                1 0.001     0.00148   1.000 0.000 0.997   0.001
reset_q                     1 0.001     0.00145   1.000 0.000 0.998   0.001
dec_res_take_q              1 0.001     0.00144   1.000 0.000 0.997   0.001
======================= ===== ===== =========== ======= ===== ===== =======

The inserted buffers by the original driver of the net they drive, as cells /
mW a family.

=============================================== ============= =========== ========= ============= ========= =====
Driver                                                 repair        port load_slew          hold     other    mW
=============================================== ============= =========== ========= ============= ========= =====
logic into opd_src2_q + u_cache.g_orf[].entry_q   161 / 0.247   0 / 0.000 1 / 0.001     0 / 0.000 0 / 0.000 0.248
logic into opd_src0_q + u_cache.g_orf[].entry_q   165 / 0.244   0 / 0.000 0 / 0.000     0 / 0.000 0 / 0.000 0.244
logic into opd_src1_q + u_cache.g_orf[].entry_q   167 / 0.243   0 / 0.000 0 / 0.000     0 / 0.000 0 / 0.000 0.243
last_result_q                                     136 / 0.218   0 / 0.000 0 / 0.000    20 / 0.007 0 / 0.000 0.225
port res_data                                       0 / 0.000 128 / 0.057 0 / 0.000   293 / 0.140 0 / 0.000 0.198
logic into more than 3 groups of u_mrf_b*_h*       94 / 0.111   0 / 0.000 0 / 0.000     0 / 0.000 0 / 0.000 0.111
res_second_q                                        0 / 0.000   0 / 0.000 0 / 0.000   250 / 0.102 0 / 0.000 0.102
bank_pick_q                                        77 / 0.086   0 / 0.000 0 / 0.000     0 / 0.000 0 / 0.000 0.086
port ld_capture                                    37 / 0.076   1 / 0.001 0 / 0.000     0 / 0.000 0 / 0.000 0.076
logic into u_mrf_b*_h*.u_macro.wmask_in            54 / 0.074   0 / 0.000 0 / 0.000     0 / 0.000 0 / 0.000 0.074
orf_fill_q                                      1,027 / 0.073   0 / 0.000 2 / 0.000    12 / 0.000 0 / 0.000 0.074
orf_pick_q                                        670 / 0.073   0 / 0.000 2 / 0.000    10 / 0.000 0 / 0.000 0.073
other drivers (50)                                808 / 0.206 265 / 0.072 2 / 0.003 1,093 / 0.093 4 / 0.002 0.375
=============================================== ============= =========== ========= ============= ========= =====

The hold cells by the endpoint at the end of their chain, with the register
pin that they pad.

============================ ===== =====
Endpoint                     Cells    mW
============================ ===== =====
res_input_q (D)                293 0.140
last_result_q (D)              241 0.097
u_cache.g_orf[].entry_q (SI)   707 0.029
port opd_src2                   13 0.008
opd_src2_q (SI)                 58 0.007
last_result_q (SI)              41 0.007
dec_src_sel_q (D)               15 0.007
dec_rd_row_q (D)                29 0.006
dec_src_index_q (D)             16 0.005
opd_src0_q (SI)                 64 0.005
dec_res_row_q (D)               10 0.005
port opd_src0                    8 0.004
other endpoints (31)           183 0.022
============================ ===== =====

The rest of the logic by the endpoints that its cone feeds (the "logic into"
rows above name the same cones).

====================================================== ===== =====
Endpoints                                              Cells    mW
====================================================== ===== =====
u_mrf_b*_h*.u_macro.wdata_in                             514 0.394
opd_src2_q                                             2,699 0.216
opd_src1_q                                             2,688 0.216
opd_src0_q                                             2,680 0.202
u_cache.g_lrf[].entry_q + u_mrf_b*_h*.u_macro.wdata_in    61 0.124
opd_src2_q + u_cache.g_orf[].entry_q                     282 0.121
opd_src0_q + u_cache.g_orf[].entry_q                     278 0.117
opd_src1_q + u_cache.g_orf[].entry_q                     274 0.113
u_mrf_b*_h*.u_macro.waddr_in                              56 0.102
port opd_src0                                            128 0.087
port opd_src1                                            128 0.086
port opd_src2                                            128 0.082
other cones (53)                                       5,226 0.385
====================================================== ===== =====

3. Top
======

The top's 448.986 mW splits as below. The eight partitions are 433.549 mW,
8 x 54.194 mW, and the top's own cells 15.437 mW.

================ ========= ======== ========= ======= ======= =====
Part                 Cells Internal Switching Leakage      mW Share
================ ========= ======== ========= ======= ======= =====
partitions               8    0.000     0.000   0.000 433.549 96.6%
registers            3,313    4.724     0.141   0.001   4.866  1.1%
clock tree             125    0.797     1.540   0.000   2.337  0.5%
inserted buffers    22,908    3.226     4.057   0.064   7.346  1.6%
other logic          9,835    0.440     0.433   0.015   0.887  0.2%
physical cells   1,122,546    0.000     0.000   0.000   0.000  0.0%
================ ========= ======== ========= ======= ======= =====

The clock tree by level, as for the partition; the stock trees are the
buffers under each spine tap and, under ``apb_clk``, the APB tree. The top has
no clock gates.

================================== ===== ===== ===== ========= =====
Row                                Level Cells Sinks Switching    mW
================================== ===== ===== ===== ========= =====
clock_entry                            1     1     0     0.008 0.018
stock tree under port apb_clk          1     5    54     0.005 0.010
clock_trunk                            2     3     0     0.023 0.051
clock_root                             5     1     0     0.025 0.034
clock_half_east                        6     1     0     0.015 0.025
clock_half_west                        6     1     0     0.014 0.024
clock_column                           7     4     0     0.028 0.065
clock_tap_north                        8     4     4     0.044 0.071
clock_tap_south                        8     4     4     0.044 0.071
clock_delay                            8    13     0     0.011 0.042
clock_tap_spine                       14     2     0     0.011 0.024
stock tree under clock_tap_3_spine    15    55 2,136     0.858 1.237
stock tree under clock_tap_0_spine    16    31 1,123     0.453 0.664
================================== ===== ===== ===== ========= =====

Each register group, as for the partition; the ``u_apb`` groups are clocked
by ``apb_clk`` and share its cycles.

================================ ===== ===== =========== ======= ===== ===== =======
Group                            Flops    mW mW per flop Clocked     Q  High Leaf mW
================================ ===== ===== =========== ======= ===== ===== =======
u_load.head                      1,065 1.572     0.00148   1.000 0.081 0.376   0.540
u_load.tail                      1,065 1.545     0.00145   1.000 0.068 0.376   0.540
u_counters.count                   288 0.412     0.00143   1.000 0.015 0.102   0.146
u_tag.stored_orf_reg               160 0.214     0.00133   1.000 0.013 0.385   0.081
u_issue.head_instr                  64 0.119     0.00186   1.000 0.231 0.438   0.032
u_issue.tail_instr                  64 0.114     0.00178   1.000 0.231 0.438   0.032
u_tag.stored_way_order              48 0.067     0.00140   1.000 0.036 0.560   0.024
u_tag.dec_imm                       32 0.059     0.00185   1.000 0.251 0.417   0.016
u_tag.lrf_reg                       40 0.055     0.00137   1.000 0.025 0.350   0.020
u_tag.dec_rd_row                    28 0.050     0.00180   1.000 0.198 0.138   0.013
u_counters.cnt_snapshot             32 0.045     0.00141   1.000 0.001 0.044   0.016
u_tag.slot_warp                     32 0.045     0.00139   1.000 0.004 0.487   0.017
u_tag.stored_orf_valid              32 0.043     0.00135   1.000 0.012 0.691   0.017
u_tag.slot_order                    28 0.041     0.00147   1.000 0.068 0.644   0.014
u_tag.last_source_reg               15 0.029     0.00195   1.000 0.249 0.421   0.008
u_tag.word_src_reg                  15 0.028     0.00184   1.000 0.249 0.421   0.007
u_tag.dec_src_index                 15 0.027     0.00183   1.000 0.241 0.361   0.007
u_tag.last_pick                     12 0.023     0.00189   1.000 0.213 0.249   0.006
u_load.entry_reg                    15 0.022     0.00147   1.000 0.040 0.454   0.007
u_tag.last_read_by                  12 0.018     0.00147   1.000 0.022 0.011   0.006
u_load.entry_warp                   12 0.017     0.00142   1.000 0.048 0.360   0.006
u_tag.dec_src_sel                    9 0.015     0.00169   1.000 0.194 0.369   0.004
u_tag.last_slot                      8 0.013     0.00161   1.000 0.109 0.124   0.004
u_tag.dec_res_row                    7 0.012     0.00176   1.000 0.218 0.540   0.003
u_tag.word_tag                       7 0.011     0.00162   1.000 0.142 0.457   0.003
tag_b                                7 0.011     0.00162   1.000 0.142 0.457   0.003
tag_r                                7 0.011     0.00162   1.000 0.142 0.456   0.003
opd_tag                              7 0.011     0.00160   1.000 0.142 0.456   0.003
u_tag.dec_src_bank                   6 0.011     0.00186   1.000 0.251 0.421   0.003
u_tag.slot_valid                     8 0.011     0.00136   1.000 0.000 0.845   0.004
u_tag.dec_ld_row                     7 0.011     0.00154   1.000 0.115 0.471   0.004
u_tag.lrf_valid                      8 0.011     0.00134   1.000 0.012 0.679   0.004
u_result.res_t_reg                   5 0.011     0.00214   1.000 0.264 0.489   0.002
u_tag.last_allocate                  3 0.008     0.00269   1.000 0.284 0.263   0.002
u_apb.apb_prdata                    32 0.008     0.00025   1.000 0.001 0.044   0.005
u_tag.dec_rd_en                      4 0.008     0.00188   1.000 0.258 0.257   0.002
u_tag.word_src_warp                  4 0.007     0.00181   1.000 0.235 0.568   0.002
u_result.res_t_warp                  4 0.007     0.00175   1.000 0.208 0.604   0.002
u_tag.dec_src_fill                   3 0.006     0.00192   1.000 0.284 0.263   0.001
u_counters.mrf_reads_q               3 0.005     0.00177   1.000 0.175 0.222   0.001
u_tag.word_regread                   3 0.005     0.00175   1.000 0.220 0.416   0.001
u_tag.dec_res_slot                   3 0.005     0.00174   1.000 0.213 0.482   0.002
u_tag.recorded                       3 0.005     0.00166   1.000 0.107 0.944   0.001
u_tag.served                         3 0.005     0.00158   1.000 0.073 0.037   0.002
u_load.entry_valid                   3 0.005     0.00156   1.000 0.081 0.076   0.001
u_tag.dec_src_load                   3 0.005     0.00152   1.000 0.107 0.501   0.001
u_bypass.dec_late                    3 0.004     0.00143   1.000 0.002 0.001   0.001
u_tag.dec_res_bank                   2 0.004     0.00198   1.000 0.311 0.485   0.001
u_tag.read_events                    2 0.004     0.00189   1.000 0.263 0.332   0.001
u_tag.dec_ld_bank                    2 0.003     0.00164   1.000 0.141 0.247   0.001
u_counters.orf_hits_q                2 0.003     0.00163   1.000 0.097 0.059   0.001
u_tag.ev_orf_hits                    2 0.003     0.00160   1.000 0.097 0.059   0.001
u_rst_sync.sync_q                    2 0.003     0.00159   1.000 0.000 0.995   0.001
u_load.loss_count                    2 0.003     0.00152   1.000 0.044 0.023   0.001
u_tag.ev_lrf_hits                    2 0.003     0.00150   1.000 0.035 0.018   0.001
u_counters.lrf_hits_q                2 0.003     0.00150   1.000 0.035 0.018   0.001
u_counters.u_sync_cfg_req.sync_q     2 0.003     0.00138   1.000 0.000 0.004   0.001
u_counters.u_sync_cnt_req.sync_q     2 0.003     0.00135   1.000 0.013 0.119   0.001
u_load.ld_capture                    1 0.003     0.00251   1.000 0.282 0.163   0.001
u_load.tail_valid                    1 0.002     0.00214   1.000 0.115 0.071   0.001
u_load.head_valid                    1 0.002     0.00196   1.000 0.133 0.327   0.001
u_counters.load_q                    1 0.002     0.00195   1.000 0.243 0.163   0.000
u_tag.dec_ld_wr                      1 0.002     0.00194   1.000 0.243 0.163   0.000
u_load.arrival                       1 0.002     0.00182   1.000 0.258 0.163   0.001
u_load.ld_ready                      1 0.002     0.00180   1.000 0.115 0.923   0.001
u_load.register_held                 1 0.002     0.00179   1.000 0.243 0.156   0.001
u_result.res_t_valid                 1 0.002     0.00177   1.000 0.188 0.563   0.000
u_counters.result_q                  1 0.002     0.00175   1.000 0.188 0.563   0.000
u_tag.dec_res_wr                     1 0.002     0.00174   1.000 0.188 0.563   0.000
slice_rst_q                          1 0.002     0.00174   1.000 0.000 0.994   0.001
u_tag.dec_res_lrf                    1 0.002     0.00170   1.000 0.195 0.415   0.000
u_issue.tail_valid                   1 0.002     0.00169   1.000 0.110 0.057   0.001
u_counters.conflict_q                1 0.002     0.00168   1.000 0.109 0.057   0.000
u_counters.reassign_q                1 0.002     0.00165   1.000 0.089 0.056   0.001
u_tag.ev_conflict                    1 0.002     0.00164   1.000 0.109 0.057   0.000
u_issue.iss_ready                    1 0.002     0.00164   1.000 0.110 0.937   0.001
u_tag.ev_reassign                    1 0.002     0.00159   1.000 0.089 0.056   0.000
u_counters.issued_q                  1 0.002     0.00159   1.000 0.111 0.501   0.000
u_counters.ld_stall_q                1 0.002     0.00158   1.000 0.052 0.031   0.001
last_r                               1 0.002     0.00155   1.000 0.111 0.501   0.000
u_issue.ev_issued                    1 0.002     0.00154   1.000 0.111 0.501   0.000
u_tag.word_last                      1 0.002     0.00154   1.000 0.111 0.501   0.000
last_b                               1 0.002     0.00153   1.000 0.111 0.501   0.000
opd_valid                            1 0.002     0.00152   1.000 0.111 0.501   0.000
u_load.ev_ld_stall                   1 0.002     0.00152   1.000 0.052 0.031   0.001
ready_en_q                           1 0.002     0.00150   1.000 0.000 0.994   0.001
u_result.res_ready                   1 0.001     0.00145   1.000 0.002 0.993   0.000
u_counters.cfg_count_en              1 0.001     0.00142   1.000 0.000 1.000   0.000
u_counters.cfg_orf_alloc             1 0.001     0.00142   1.000 0.000 1.000   0.000
u_counters.cfg_ack                   1 0.001     0.00142   1.000 0.000 0.004   0.000
u_counters.read_armed                1 0.001     0.00142   1.000 0.000 0.994   0.000
u_counters.cnt_ack                   1 0.001     0.00140   1.000 0.013 0.119   0.000
u_issue.head_valid                   1 0.001     0.00130   1.000 0.001 0.558   0.001
u_apb.cnt_index                      4 0.001     0.00024   1.000 0.003 0.241   0.001
u_apb.u_sync_cnt_ack.sync_q          2 0.001     0.00025   1.000 0.013 0.119   0.000
u_apb_rst_sync.sync_q                2 0.000     0.00025   1.000 0.000 0.994   0.000
u_apb.ctrl                           2 0.000     0.00025   1.000 0.000 0.999   0.000
u_apb.cfg_data                       2 0.000     0.00025   1.000 0.000 0.990   0.000
u_apb.u_sync_cfg_ack.sync_q          2 0.000     0.00024   1.000 0.000 0.004   0.000
u_apb.u_sync_core_ready.sync_q       2 0.000     0.00024   1.000 0.000 0.992   0.000
u_apb.apb_pready                     1 0.000     0.00029   1.000 0.015 0.045   0.000
u_apb.count_pending                  1 0.000     0.00027   1.000 0.013 0.158   0.000
u_apb.cnt_req                        1 0.000     0.00027   1.000 0.013 0.119   0.000
u_apb.cfg_req                        1 0.000     0.00025   1.000 0.000 0.004   0.000
u_apb.config_resend                  1 0.000     0.00025   1.000 0.000 0.009   0.000
u_apb.apb_pslverr                    1 0.000     0.00025   1.000 0.000 0.000   0.000
================================ ===== ===== =========== ======= ===== ===== =======

The inserted buffers by the original driver of the net they drive.

======================================= ============= ============= =========== ============= ========== =====
Driver                                         repair          port   load_slew          hold      other    mW
======================================= ============= ============= =========== ============= ========== =====
u_load.head                             3,792 / 1.500     0 / 0.000 218 / 0.096    89 / 0.006 18 / 0.007 1.609
port res_data                               0 / 0.000 1,024 / 0.286   0 / 0.000 1,881 / 0.556  0 / 0.000 0.843
u_slice*.opd_src2                           2 / 0.000 1,024 / 0.311   0 / 0.000 1,214 / 0.434  0 / 0.000 0.745
u_slice*.opd_src0                           0 / 0.000 1,024 / 0.304   0 / 0.000 1,186 / 0.426  0 / 0.000 0.730
u_slice*.opd_src1                           1 / 0.000 1,024 / 0.328   0 / 0.000   938 / 0.339  0 / 0.000 0.668
u_tag.dec_imm                             266 / 0.351     0 / 0.000  58 / 0.072     3 / 0.001  4 / 0.004 0.428
logic into u_load.tail                    146 / 0.168     0 / 0.000   0 / 0.000 1,813 / 0.156  0 / 0.000 0.324
port ld_data                                0 / 0.000 1,024 / 0.178   0 / 0.000 1,369 / 0.125  0 / 0.000 0.303
u_tag.dec_rd_row                          233 / 0.232     0 / 0.000  55 / 0.052     0 / 0.000  2 / 0.002 0.286
logic into more than 3 groups of u_load   221 / 0.245     0 / 0.000   0 / 0.000     2 / 0.001  0 / 0.000 0.246
u_tag.dec_src_index                       128 / 0.145     0 / 0.000  19 / 0.025     1 / 0.000  1 / 0.001 0.170
port iss_instr                              0 / 0.000    63 / 0.023   0 / 0.000   457 / 0.102  0 / 0.000 0.125
other drivers (110)                     1,389 / 0.573   156 / 0.013 165 / 0.097 1,885 / 0.180 13 / 0.006 0.868
======================================= ============= ============= =========== ============= ========== =====

The hold cells by the endpoint they pad.

================================================== ===== =====
Endpoint                                           Cells    mW
================================================== ===== =====
u_slice*.res_data                                  1,881 0.556
port opd_src2                                      1,214 0.434
port opd_src0                                      1,186 0.426
port opd_src1                                        938 0.339
u_load.tail (D)                                    1,813 0.156
u_load.head (D)                                    1,413 0.116
logic into u_load.head + u_load.tail                 846 0.078
logic into u_issue.head_instr + u_issue.tail_instr   356 0.078
logic into u_load.tail                               438 0.038
logic into u_issue.head_instr                        110 0.023
logic into u_load.head                               170 0.016
logic into u_issue.tail_instr                         68 0.015
other endpoints (48)                                 405 0.050
================================================== ===== =====

The rest of the logic by the endpoints that its cone feeds; the "more than 3
groups" rows are the issue and stall decision, which reaches about 30
registers of the tag unit, the issue skid, the load buffer and the counters.

================================================================== ===== =====
Endpoints                                                          Cells    mW
================================================================== ===== =====
u_load.head                                                        2,084 0.225
more than 3 groups of u_counters, u_issue, u_load, u_result, u_tag   725 0.152
u_load.head + u_slice*.ld_data                                     1,024 0.118
u_load.tail                                                        1,076 0.057
u_tag.stored_orf_valid                                               432 0.033
u_load.head + u_load.tail                                          1,056 0.032
u_issue.head_instr                                                   138 0.029
u_tag.dec_src_index + u_tag.last_pick                                111 0.017
u_counters.count                                                     871 0.013
more than 3 groups of u_tag                                          106 0.013
u_slice*.dec_imm                                                      32 0.012
u_issue.tail_instr                                                    67 0.012
other cones (178)                                                  2,113 0.173
================================================================== ===== =====

4. Buses and clock gates
========================

The main buses in the two workload runs, as transitions a cycle and share of
the time at 1, means over bits: at the partition's ports in its own run
(bits of one partition), and at the top's ports and the eight partitions'
pins in the top's run. The partitions' ``ld_data`` pins in the top carry
``ld_part_data`` from the load buffer's head.

============ ==== ======= ===== ========= ===== ========= =====
Bus          Bits Own run  High Top, port  High Top, pins  High
============ ==== ======= ===== ========= ===== ========= =====
dec_* (all)   128   0.351 0.303         -     -     0.214 0.340
dec_imm        32   0.454 0.386         -     -     0.251 0.417
dec_rd_row     28   0.211 0.121         -     -     0.198 0.138
other dec_*    68   0.360 0.338         -     -     0.203 0.386
dec_src_load    3   0.180 0.897         -     -     0.107 0.501
dec_res_take    1   0.000 0.997         -     -     0.188 0.563
opd_src0      128   0.393 0.369     0.248 0.407     0.248 0.407
opd_src1      128   0.397 0.371     0.249 0.405     0.249 0.405
opd_src2      128   0.397 0.372     0.248 0.400     0.248 0.400
ld_capture      1   0.596 0.343         -     -     0.282 0.163
ld_data       128   0.157 0.395     0.081 0.376     0.081 0.375
res_data      128   0.454 0.391     0.281 0.488     0.281 0.488
============ ==== ======= ===== ========= ===== ========= =====

The partition's bench loads a source on 89.7% of cycles, takes a result on
99.7% and captures a load on 34.3%; the top's run sends the partitions a
source on 50.1%, a result on 56.3% and a capture on 16.3%, with the decision
word at 0.214 transitions a bit a cycle against 0.351. Each partition in the
top's figure therefore has its own bench's activity, higher than the top's
run gives it. The partition's clock gates are open on these shares of cycles:

======================== ===== ===== ===== =====
Gate                     Gates  Mean Least  Most
======================== ===== ===== ===== =====
u_cache.g_lrf[].u_gate       8 0.088 0.085 0.089
u_cache.g_orf[].u_gate      32 0.016 0.014 0.019
u_mrf_b*_h*.u_read_gate      8 0.243 0.240 0.248
u_mrf_b*_h*.u_write_gate     8 0.335 0.331 0.338
u_opd_gate*                  3 0.897 0.895 0.898
u_result_gate                1 0.997 0.997 0.997
======================== ===== ===== ===== =====

5. The five largest consumers
=============================

Of what the design can change, these draw most, counted over the block (a
partition's figure times eight). The macros' Liberty power (15.873 mW a
partition, 127.0 mW in eight) is left out with their added 3.5 mW each: the
model's power is a fixed energy for each edge of their gated clocks, with
leakage, and the partition's bench sets the reads and writes (read gates open on 24.3% of
cycles, write gates on 33.5%). So are the operand registers (384 flops
0.906 mW, 24 leaves 0.368 mW and 3 gates 0.082 mW, 10.8 mW in eight) and
their muxes (0.633 mW, 5.1 mW in eight), which switch with the operands that
the bench loads on 89.7% of cycles.

1. **The result registers**, 1.42 mW a partition, 11.4 mW in eight:
   ``res_input_q``, ``res_second_q`` and ``last_result_q``, 384 flops at
   0.967 mW, take new data, toggling 0.45 a cycle, on nearly every cycle.
   The first two stages have no gate, and the third's gate is open on 99.7%
   of cycles in the bench. With them come 534 hold cells on the D pins of
   ``res_input_q`` (293, 0.140 mW) and ``last_result_q`` (241, 0.097 mW),
   and 136 repair buffers (0.218 mW) on ``last_result_q``, which feeds the
   LRF entries, the operand muxes and the macros' write data. Under the top's
   run, where a result comes on 56.3% of cycles, the two ungated stages would
   still clock on every cycle.
2. **The MRF read data into the ORF fill**, 1.09 mW a partition, 8.7 mW in
   eight: each source's read data, chosen from the banks by ``bank_pick_q``,
   feeds its operand mux and the fill mux of all 32 ORF entries, 33 loads a
   bit, though an ORF gate is open on 1.6% of cycles. It takes 494 repair
   and load_slew buffers (0.735 mW) beside 834 cells (0.351 mW) of logic.
3. **64 ungated BUFx12f leaf buffers** of 12 or 13 flops each, 0.803 mW a
   partition, 6.4 mW in eight: 783 flops clocked on every cycle, each leaf
   drawing 12.5 uW against 0.3 uW for an ORF leaf of 16 flops. The largest
   shares are ``res_input_q`` and ``res_second_q`` (0.251 mW),
   ``orf_pick_q`` and ``orf_fill_q`` (0.204 mW; their outputs toggle 0.011
   to 0.014 a cycle) and ``load_data_q`` (0.136 mW; its enable is a data
   select, since ``ld_capture`` arrives late, and it captures on 34.3% of
   cycles).
4. **u_load.head and tail**, 6.24 mW in the top: 2,130 flops at 3.117 mW
   clocked on every cycle while the head holds a load on 32.7% of cycles and
   the tail on 7.1% (a free entry copies the ports each cycle), their clock
   leaves (1.080 mW; the stock tree under ``clock_tap_3_spine``, 55 cells and
   1.237 mW, clocks these flops and 6 others), 4,117 buffers (1.609 mW) on
   the head's outputs, which carry ``ld_part_data`` to the eight partitions,
   and 0.433 mW of logic into the entries. Another 3,226 hold cells
   (0.272 mW) pad their D pins.
5. **The LRF entries**, 0.62 mW a partition, 5.0 mW in eight: 1,024 flops at
   0.486 mW, 0.00047 mW a flop against 0.00005 mW for an ORF flop, with 64
   leaves (0.102 mW) and 8 gates (0.037 mW). Their D pins take
   ``last_result_q`` directly, which toggles 0.453 a cycle, so every entry's
   inputs switch on each cycle though its gate is open on 8.8% of them; an
   ORF entry's data comes through its fill select.

Next come ``orf_pick_q`` and ``orf_fill_q`` with their 1,723 buffers
(0.428 mW a partition, 3.4 mW in eight), the partition's clock trunks
(0.400 mW, 3.2 mW in eight) and the macros' write-data select (0.394 mW,
3.2 mW in eight). The top's largest hold item is the 5,219 cells (1.756 mW)
on the paths between its ports and the partitions' pins, ``res_data`` in and
the operands out.
