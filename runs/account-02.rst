==========================================================
Run account-02: enable account of the register banks
==========================================================

1 What was run
==============

This run is the account of the enables that opens the RTL of release 1.4
for clock gating, and for nothing else. It was made before any RTL change
of that release, on the RTL of commit 57bed0c (release 1.3 folded into
the sources), with the bank tables of ``power/banks`` and the tool
``power/account.py`` as committed with this record::

  make enable-account ENABLE_COMMIT=57bed0c

The RTL came from the commit (``git show`` of each file), the register list from the
synthesis of that commit. The workload is the locked testbench's run
``+test=workload``, unchanged; probes bound into the RTL count, for each
bank, the root clock edges on which its enable holds. The workload gives
the duty and the estimate only. Each bank's load condition in the tables
was derived from every reader of its value in the RTL: functional reads,
tap-window service reads and the memory self-test's compare after its own
reads, which the workload never issues. The readers column of each table
names them. Every enable counts the domain's synchronized reset as a load.

``make enable-account-bad`` planted a fault into a copy of the tables for
each of the tool's refusals (unknown unit, bank or register given twice, a
module that the RTL lacks, an empty table, a short row, a register that the
RTL lacks) and each run failed with its message; a bank planted with the
load condition ``1'b0`` showed its reset edges alone.

2 What it decided
=================

- 89 of the 171 banks pay for a gate; their estimates sum to 16.28 mW,
  which is the aim of release 1.4 against 73.95 mW of release 1.3 (run
  release-1.3b). The release's goal is 66.5 mW.
- A gate's own clock pin costs 2.00 uW at 137.5 MHz (14.55 fJ a cycle,
  the ``sg13g2_slgcp_1`` CLK pin), not the 6.4 uW that the plan assumed,
  so banks down to about 8 flops at a duty near zero pay.
- The 22 flops of the eleven reset synchronizers are in no bank: each
  must see every edge to release its reset, so none is gated.
- Banks of every unit pay; the top-level registers (4.69 mW), the lanes
  (2.66 mW, behind the lanes' own gate, which is open on 93% of the
  edges) and the despreader (2.33 mW) hold most of the aim.

The tables below were written by ``power/account.py`` in this run and are
copied here unchanged but for the numbering of sections and the paths of
the Liberty file and the register list.

3 Cell energies
===============

The energies per clock cycle, rising and falling edge together, are read from ``sg13g2_stdcell_typ_1p20V_25C.lib`` at a clock slew of 0.1 ns and 1.2 V. They are listed in the table below.

================  ======================================  ============  ===============
cell              energy                                  fJ per cycle  uW at 137.5 MHz
================  ======================================  ============  ===============
sg13g2_sdfrbpq_1  CLK pin, functional mode, data held            21.12             2.90
sg13g2_buf_8      internal, load 23.5 fF                         71.98             9.90
sg13g2_buf_8      C V\ :sup:`2` of 8 flop clock pins             33.84             4.65
sg13g2_slgcp_1    CLK pin                                        14.55             2.00
sg13g2_slgcp_1    C V\ :sup:`2` of the CLK pin, left out          7.17             0.99
sg13g2_slgcp_1    GCLK driving one leaf, left out                14.19             1.95
================  ======================================  ============  ===============

The leaf load holds 8 flop clock pins of 2.94 fF and 0 fF of wire. The estimate of a bank is F (clocked - duty) (width E\ :sub:`flop` + leaves E\ :sub:`leaf`) - F E\ :sub:`gate` for each instance, where clocked is the share of root edges that reach the bank's flops in the RTL as it stands (1 for a bank on the root clock, the open share of its gate for one behind a gate of its own), with one leaf for every 8 flops begun, F of 137.5 MHz for ``clk`` and 68.75 MHz for ``ctl_clk``. E\ :sub:`gate` is the CLK pin's internal energy alone. The charge of that pin and the gate's own output, which switches only while it is open, are listed but left out. A bank of fewer than 8 flops is given a whole leaf, which overstates its saving, so the column w(c-d) gives width times (clocked - duty) beside it.

4 Banks
=======

The banks, their duty and the estimated saving of a gate are listed in the table below. A bank pays when its estimate is positive, and 89 of 171 do.

=================  ======================  ===================  =====  =====  =======  =======  =====  ===========  =====  ======  ====  ==========================================================================================================================================================================================================================================
module             bank                    unit                 width  inst.  clock    clocked   duty  reset share     uW  w(c-d)  pays  load
=================  ======================  ===================  =====  =====  =======  =======  =====  ===========  =====  ======  ====  ==========================================================================================================================================================================================================================================
frame_sequencer    ``row``                 frame sequencer          8      1  clk        1.000  0.934       0.0002    0.5     0.5  yes   ``(frame_start && can_start) || running_q``
frame_sequencer    ``frame_flags``         frame sequencer          5      1  clk        1.000  0.084       0.0002   24.6     4.6  yes   ``can_start``
frame_sequencer    ``memory_access``       frame sequencer          6      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
frame_sequencer    ``memory_address``      frame sequencer         18      1  clk        1.000  0.740       0.0002   22.9     4.7  yes   ``running_q && (memory_entry[0].read || (memory_entry[0].write && equalizer_active_q) || memory_entry[1].read || (memory_entry[1].write && equalizer_active_q) || memory_entry[2].read || (memory_entry[2].write && equalizer_active_q))``
frame_sequencer    ``lane_stages``         frame sequencer        216      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
frame_sequencer    ``collect_0``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_entry.valid || collect_stage_q[0].valid``
frame_sequencer    ``collect_1``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_stage_q[0].valid || collect_stage_q[1].valid``
frame_sequencer    ``collect_2``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_stage_q[1].valid || collect_stage_q[2].valid``
frame_sequencer    ``collect_3``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_stage_q[2].valid || collect_stage_q[3].valid``
frame_sequencer    ``collect_4``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_stage_q[3].valid || collect_stage_q[4].valid``
frame_sequencer    ``collect_5``           frame sequencer         20      1  clk        1.000  0.467       0.0002   52.2    10.7  yes   ``collect_stage_q[4].valid || collect_stage_q[5].valid``
frame_sequencer    ``update_loop``         frame sequencer          7      1  clk        1.000  0.153       0.0002   27.5     5.9  yes   ``(collect.valid && collect.kind == 2'd0 && !collect.chip_b && collect.last && collect_equalizer) || loop_running_q``
tap_service        ``sequence``            tap service            144      1  clk        1.000  0.014       0.0002  668.8   142.0  yes   ``tap_req || ack_q || state_q != IDLE``
tap_service        ``port``                tap service             76      1  clk        1.000  0.015       0.0002  358.9    74.9  yes   ``clearing || tap_req || enable_q != '0``
sample_port        ``skid_head``           sample port             64      1  clk        1.000  0.035       0.0002  289.7    61.8  yes   ``(fork_fire && skid_count_q == 2'd2) || (accept && (fork_fire || skid_count_q == 2'd0))``
sample_port        ``skid_tail``           sample port             64      1  clk        1.000  0.017       0.0002  295.0    62.9  yes   ``accept && !fork_fire && skid_count_q != 2'd0``
sample_port        ``skid_count``          sample port              2      1  clk        1.000  0.052       0.0002   17.3     1.9  yes   ``flush || accept || fork_fire``
sample_port        ``pair_older``          sample port             64      1  clk        1.000  0.017       0.0002  295.0    62.9  yes   ``fork_fire && !pair_take && pair_count_q == 2'd0``
sample_port        ``pair_newer``          sample port             64      1  clk        1.000  0.017       0.0002  295.0    62.9  yes   ``fork_fire && !pair_take && pair_count_q != 2'd0``
sample_port        ``pair_count``          sample port              2      1  clk        1.000  0.052       0.0002   17.3     1.9  yes   ``flush || pair_take || fork_fire``
sample_port        ``stall_capture``       sample port              1      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
tap_memory         ``mismatch``            tap memory wrappers      1      3  clk        1.000  1.000       0.0002   -6.0     0.0  no    ``1'b1``
eqic               ``tap_read_0``          tap memory wrappers     64      1  clk        1.000  0.554       0.0002  132.8    28.6  yes   ``u_frame_sequencer.lane_stage_q[1][0][10] || (u_tap_service.state_q == 3'd1 && u_tap_service.wait_q == 2'd1 && u_tap_service.pair_q == 2'd0) || u_memory_test.tap_compare_q[0]``
eqic               ``tap_read_1``          tap memory wrappers     64      1  clk        1.000  0.554       0.0002  132.8    28.6  yes   ``u_frame_sequencer.lane_stage_q[1][2][10] || (u_tap_service.state_q == 3'd1 && u_tap_service.wait_q == 2'd1 && u_tap_service.pair_q == 2'd1) || u_memory_test.tap_compare_q[0]``
eqic               ``tap_read_2``          tap memory wrappers     64      1  clk        1.000  0.554       0.0002  132.8    28.5  yes   ``u_frame_sequencer.lane_stage_q[1][4][10] || (u_tap_service.state_q == 3'd1 && u_tap_service.wait_q == 2'd1 && u_tap_service.pair_q == 2'd2) || u_memory_test.tap_compare_q[0]``
sram_1p_64x64      ``bist_enable``         tap memory wrappers      1      3  clk        1.000  1.000       0.0002   -6.0     0.0  no    ``1'b1``
chip_buffer        ``pointers``            SRAM wrappers           25      4  clk        1.000  0.060       0.0002  483.7    23.5  yes   ``flush || push_taken || pop_taken``
chip_buffer        ``pop_data``            SRAM wrappers           32      4  clk        1.000  0.034       0.0002  575.7    30.9  yes   ``read_good_q || test_mode``
chip_buffer        ``read_flags``          SRAM wrappers            3      4  clk        1.000  1.000       0.0002   -8.0     0.0  no    ``1'b1``
chip_buffer        ``mismatch``            SRAM wrappers            1      4  clk        1.000  1.000       0.0002   -8.0     0.0  no    ``1'b1``
sram_2p_256x32     ``bist_enable``         SRAM wrappers            2      4  clk        1.000  1.000       0.0002   -8.0     0.0  no    ``1'b1``
symbol_fifo        ``pointers``            symbol FIFO             13      1  clk        1.000  0.034       0.0002   62.6    12.6  yes   ``flush || push || m_sym_valid``
symbol_fifo        ``entry_0``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd0``
symbol_fifo        ``entry_1``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd1``
symbol_fifo        ``entry_2``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd2``
symbol_fifo        ``entry_3``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd3``
symbol_fifo        ``entry_4``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd4``
symbol_fifo        ``entry_5``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd5``
symbol_fifo        ``entry_6``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd6``
symbol_fifo        ``entry_7``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd7``
symbol_fifo        ``entry_8``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd8``
symbol_fifo        ``entry_9``             symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd9``
symbol_fifo        ``entry_10``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd10``
symbol_fifo        ``entry_11``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd11``
symbol_fifo        ``entry_12``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd12``
symbol_fifo        ``entry_13``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd13``
symbol_fifo        ``entry_14``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd14``
symbol_fifo        ``entry_15``            symbol FIFO             24      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``push && write_pointer_q == 4'd15``
axi_regs           ``channels``            AXI registers            6      1  ctl_clk    1.000  1.000       0.0002   -1.0     0.0  no    ``1'b1``
axi_regs           ``write_capture``       AXI registers           42      1  ctl_clk    0.007  0.007       0.0002   -1.0     0.0  no    ``aw_take || w_take``
axi_regs           ``read_capture``        AXI registers           10      1  ctl_clk    0.001  0.001       0.0002   -1.0     0.0  no    ``ar_take``
axi_regs           ``execution``           AXI registers           14      1  ctl_clk    1.000  0.030       0.0002   32.8    13.6  yes   ``exec_state_q != EXEC_IDLE || aw_full_q || ar_full_q || s_axi_bvalid_q || s_axi_rvalid_q``
axi_regs           ``read_data``           AXI registers           32      1  ctl_clk    0.001  0.001       0.0002   -1.0     0.0  no    ``read_finish``
axi_regs           ``event_edges``         AXI registers            4      1  ctl_clk    1.000  1.000       0.0002   -1.0     0.0  no    ``1'b1``
axi_regs           ``commit_status``       AXI registers            9      1  ctl_clk    1.000  0.030       0.0002   25.8     8.7  yes   ``aw_full_q || dp_in_reset || taken_event || done_event || missed_event``
axi_regs           ``status_copy``         AXI registers           55      1  ctl_clk    1.000  0.001       0.0002  129.6    54.9  yes   ``ar_full_next``
axi_regs           ``input_stalled``       AXI registers            1      1  ctl_clk    1.000  0.897       0.0002   -0.1     0.1  no    ``stall_capture || (write_status && w_data_q[6])``
axi_regs           ``registers``           AXI registers          178      1  ctl_clk    0.004  0.004       0.0002   -1.0     0.0  no    ``write_to_shadow || write_start_pos || write_tap_addr || tap_okay``
regs_synchronizer  ``stages``              AXI registers            2      2  ctl_clk    1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
regs_crossing      ``command``             AXI registers            2      1  clk        1.000  0.000       0.0002   18.4     2.0  yes   ``command_accept``
regs_crossing      ``command_out``         AXI registers            2      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
regs_crossing      ``tap``                 AXI registers            3      1  clk        1.000  0.989       0.0002   -1.7     0.0  no    ``tap_done || !tap_pending || tap_check``
regs_crossing      ``tap_data``            AXI registers           32      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``tap_ack``
regs_crossing      ``toggles``             AXI registers            3      1  clk        1.000  0.000       0.0002   21.3     3.0  yes   ``commit_taken || commit_done || boundary_missed``
memory_test        ``sequence``            memory self-test        16      1  clk        0.000  0.000       0.0002   -2.0     0.0  no    ``phase_q != IDLE || start``
memory_test        ``issue``               memory self-test        19      1  clk        0.000  0.000       0.0002   -2.0     0.0  no    ``phase_q != IDLE || start``
memory_test        ``compare``             memory self-test        45      1  clk        0.000  0.000       0.0002   -2.0     0.0  no    ``phase_q != IDLE || start``
memory_test        ``results``             memory self-test        38      1  clk        0.000  0.000       0.0002   -2.0     0.0  no    ``phase_q != IDLE || start``
despreader         ``nb_hold``             despreader              47      1  clk        1.000  0.035       0.0002  214.0    45.4  yes   ``nb_valid && nb_ready && !flush``
despreader         ``nb_hold_valid``       despreader               1      1  clk        1.000  0.052       0.0002   14.5     0.9  yes   ``flush || (nb_valid && nb_ready) || g_stream[0].move``
despreader         ``nb_entry_0``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd0``
despreader         ``nb_entry_1``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd1``
despreader         ``nb_entry_2``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd2``
despreader         ``nb_entry_3``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd3``
despreader         ``nb_entry_4``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd4``
despreader         ``nb_entry_5``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd5``
despreader         ``nb_entry_6``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd6``
despreader         ``nb_entry_7``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd7``
despreader         ``nb_entry_8``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd8``
despreader         ``nb_entry_9``          despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd9``
despreader         ``nb_entry_10``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd10``
despreader         ``nb_entry_11``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd11``
despreader         ``nb_entry_12``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd12``
despreader         ``nb_entry_13``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd13``
despreader         ``nb_entry_14``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd14``
despreader         ``nb_entry_15``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[0].move && g_stream[0].hold_index_q == 4'd15``
despreader         ``nb_block``            despreader              25      1  clk        1.000  0.037       0.0002  124.0    24.1  yes   ``flush || feed_done[0] || g_stream[0].move``
despreader         ``srv_hold``            despreader              31      1  clk        1.000  0.034       0.0002  141.1    29.9  yes   ``srv_valid && srv_ready && !flush``
despreader         ``srv_hold_valid``      despreader               1      1  clk        1.000  0.068       0.0002   14.3     0.9  yes   ``flush || (srv_valid && srv_ready) || g_stream[1].move``
despreader         ``srv_entry_0``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd0``
despreader         ``srv_entry_1``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd1``
despreader         ``srv_entry_2``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd2``
despreader         ``srv_entry_3``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd3``
despreader         ``srv_entry_4``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd4``
despreader         ``srv_entry_5``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd5``
despreader         ``srv_entry_6``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd6``
despreader         ``srv_entry_7``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd7``
despreader         ``srv_entry_8``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd8``
despreader         ``srv_entry_9``         despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd9``
despreader         ``srv_entry_10``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd10``
despreader         ``srv_entry_11``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd11``
despreader         ``srv_entry_12``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd12``
despreader         ``srv_entry_13``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd13``
despreader         ``srv_entry_14``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd14``
despreader         ``srv_entry_15``        despreader              26      1  clk        0.002  0.002       0.0002   -2.0     0.0  no    ``g_stream[1].move && g_stream[1].hold_index_q == 4'd15``
despreader         ``srv_block``           despreader              25      1  clk        1.000  0.036       0.0002  124.0    24.1  yes   ``flush || feed_done[1] || g_stream[1].move``
despreader         ``nb_block_mask``       despreader              16      1  clk        1.000  0.002       0.0002   73.4    16.0  yes   ``collect_move_last[0]``
despreader         ``slot``                despreader               8      1  clk        1.000  0.120       0.0002   31.2     7.0  yes   ``flush || step``
despreader         ``transform``           despreader             421      1  clk        0.120  0.120       0.0002   -2.0     0.0  no    ``step``
despreader         ``symbol``              despreader              24      1  clk        1.000  0.032       0.0002  107.7    23.2  yes   ``load_symbol``
despreader         ``symbol_valid``        despreader               1      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``flush || load_symbol || sym_ready``
despreader         ``queue``               despreader              12      1  clk        1.000  0.007       0.0002   61.5    11.9  yes   ``flush || alloc || (decide && out_code == 4'd15) || release_entry``
despreader         ``entry_block``         despreader             168      1  clk        1.000  0.002       0.0002  789.5   167.6  yes   ``alloc``
despreader         ``entry_decision``      despreader              96      1  clk        1.000  0.035       0.0002  435.6    92.7  yes   ``decide``
despreader         ``regen_start``         despreader               1      1  clk        1.000  0.034       0.0002   14.9     1.0  yes   ``flush || issue``
despreader         ``regen_issue``         despreader              18      1  clk        1.000  0.034       0.0002   90.6    17.4  yes   ``issue``
despreader         ``spread_valid``        despreader               1      1  clk        1.000  0.270       0.0002   10.7     0.7  yes   ``flush || spread_load``
despreader         ``regen_valid``         despreader               1      1  clk        1.000  0.153       0.0002   12.8     0.8  yes   ``flush || regen_load``
despreader         ``regen_chip``          despreader              14      1  clk        1.000  0.034       0.0002   65.4    13.5  yes   ``regen_load && spread_valid_q && !flush``
code_generator     ``state``               code generators         52      2  clk        1.000  0.034       0.0002  484.3    50.2  yes   ``load || advance``
cancel_unit        ``valid``               cancel unit              1      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
cancel_unit        ``beat``                cancel unit             64      1  clk        1.000  0.034       0.0002  289.9    61.8  yes   ``in_valid``
lane               ``operand``             lanes 0 to 5            45      6  clk        0.934  0.922       0.0002    3.1     0.5  yes   ``op_valid``
lane               ``stage_valid``         lanes 0 to 5             2      6  clk        0.934  0.934       0.0002  -12.0     0.0  no    ``active``
lane               ``tap_hold``            lanes 0 to 5            32      6  clk        0.934  0.553       0.0002  332.8    12.2  yes   ``op_valid && op_read``
lane               ``product``             lanes 0 to 5            45      6  clk        0.934  0.922       0.0002    3.1     0.5  yes   ``mul_valid_q``
lane               ``accum_a``             lanes 0 to 5            50      6  clk        0.934  0.369       0.0002  824.9    28.2  yes   ``accumulate && !acc_chip_b_q``
lane               ``accum_b``             lanes 0 to 5            50      6  clk        0.934  0.369       0.0002  824.9    28.2  yes   ``accumulate && acc_chip_b_q``
lane               ``update``              lanes 0 to 5            32      6  clk        0.934  0.185       0.0002  667.1    24.0  yes   ``acc_valid_q && acc_update_q``
lane_reduce        ``tree``                lane reduction          65      1  clk        1.000  0.377       0.0002  197.1    40.5  yes   ``take``
lane_reduce        ``valid``               lane reduction           3      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
lane_reduce        ``accumulator``         lane reduction         112      1  clk        1.000  0.172       0.0002  435.8    92.7  yes   ``tree_valid_q && !tree_last_q``
lane_reduce        ``final``               lane reduction          61      1  clk        1.000  0.205       0.0002  231.3    48.5  yes   ``tree_valid_q && tree_last_q``
lane_reduce        ``result``              lane reduction          29      1  clk        1.000  0.205       0.0002  111.2    23.0  yes   ``final_valid_q``
lms_error          ``error``               LMS error               24      1  clk        1.000  0.017       0.0002  109.4    23.6  yes   ``y_valid``
lms_error          ``counter``             LMS error                5      1  clk        1.000  0.277       0.0002   19.0     3.6  yes   ``clear || power_start || counting_q``
lms_error          ``part``                LMS error               20      1  clk        1.000  0.277       0.0002   71.6    14.5  yes   ``sampling``
lms_error          ``flags``               LMS error                2      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
lms_error          ``sum``                 LMS error               18      1  clk        1.000  0.277       0.0002   67.4    13.0  yes   ``clear || part_valid_q``
lms_error          ``leaving``             LMS error               18      1  clk        1.000  0.017       0.0002   92.2    17.7  yes   ``clear || (part_valid_q && part_step_q == 4'd15)``
lms_error          ``power``               LMS error               22      1  clk        1.000  0.017       0.0002  103.6    21.6  yes   ``clear || (part_valid_q && part_step_q == 4'd8)``
lms_error          ``shift``               LMS error                5      1  clk        1.000  0.017       0.0002   26.6     4.9  yes   ``power_done_q``
eqic               ``tap_clear``           top-level registers      7      1  clk        1.000  0.001       0.0002   32.8     7.0  yes   ``clearing_q``
eqic               ``busy_copy``           top-level registers      1      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
eqic               ``run_control``         top-level registers      8      1  clk        1.000  0.000       0.0002   35.8     8.0  yes   ``start_cmd || start_pending_q || stop_cmd || stopping_q``
eqic               ``flush_pulse``         top-level registers      1      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
eqic               ``position``            top-level registers     48      1  clk        1.000  0.035       0.0002  216.8    46.3  yes   ``start_run || raw_push``
eqic               ``port_position``       top-level registers     16      1  clk        1.000  0.035       0.0002   70.9    15.4  yes   ``start_run || (s_samp_valid && s_samp_ready)``
eqic               ``commit_events``       top-level registers      3      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
eqic               ``pending``             top-level registers    187      1  clk        1.000  0.000       0.0002  890.0   187.0  yes   ``take_commit``
eqic               ``commit_state``        top-level registers      2      1  clk        1.000  0.000       0.0002   18.4     2.0  yes   ``take_commit || flush_q || commit_busy_q``
eqic               ``frame_count``         top-level registers     20      1  clk        1.000  0.017       0.0002   97.9    19.7  yes   ``start_run || flush_q || frame_go``
eqic               ``frame_flags``         top-level registers     19      1  clk        1.000  0.017       0.0002   95.1    18.7  yes   ``frame_go``
eqic               ``active_sets``         top-level registers     69      1  clk        1.000  0.000       0.0002  329.2    69.0  yes   ``start_run || commit_busy_q``
eqic               ``nb_attr_entries``     top-level registers     92      1  clk        1.000  0.035       0.0002  424.4    88.8  yes   ``nb_attr_push && !flush_q``
eqic               ``nb_z_entries``        top-level registers     96      1  clk        1.000  0.035       0.0002  435.6    92.7  yes   ``nb_z_push``
eqic               ``srv_attr_entries``    top-level registers     28      1  clk        1.000  0.034       0.0002  132.7    27.0  yes   ``srv_attr_push && !flush_q``
eqic               ``srv_y_entries``       top-level registers     96      1  clk        1.000  0.034       0.0002  435.9    92.7  yes   ``srv_y_push``
eqic               ``nb_queue``            top-level registers     14      1  clk        1.000  0.086       0.0002   61.7    12.8  yes   ``flush_q || nb_attr_push || nb_z_push || nb_pop``
eqic               ``srv_queue``           top-level registers     14      1  clk        1.000  0.102       0.0002   60.6    12.6  yes   ``flush_q || srv_attr_push || srv_y_push || srv_pop``
eqic               ``nb_reserve``          top-level registers      3      1  clk        1.000  0.052       0.0002   20.1     2.8  yes   ``flush_q || (frame_go && next_matched) || nb_pop``
eqic               ``srv_reserve``         top-level registers      3      1  clk        1.000  0.051       0.0002   20.1     2.8  yes   ``flush_q || (frame_go && next_equalizer) || srv_pop``
eqic               ``error_code``          top-level registers      2      1  clk        1.000  0.017       0.0002   18.0     2.0  yes   ``srv_advance && at_row_0 && !flush_q``
eqic               ``regen_stage``         top-level registers     28      1  clk        1.000  0.034       0.0002  132.7    27.0  yes   ``regen_valid && regen_ready && !regen_take && !flush_q``
eqic               ``regen_count``         top-level registers      2      1  clk        1.000  0.051       0.0002   17.3     1.9  yes   ``flush_q || regen_take || (regen_valid && regen_ready)``
eqic               ``cancel_stage``        top-level registers    128      1  clk        1.000  0.034       0.0002  581.7   123.6  yes   ``cancel_pop_qq && !flush_q``
eqic               ``cancel_pops``         top-level registers      2      1  clk        1.000  1.000       0.0002   -2.0     0.0  no    ``1'b1``
eqic               ``cancel_stage_count``  top-level registers      2      1  clk        1.000  0.051       0.0002   17.3     1.9  yes   ``flush_q || cancel_take || cancel_pop_qq``
eqic               ``regen_samples``       top-level registers    128      1  clk        1.000  0.137       0.0002  519.8   110.5  yes   ``result_valid && result_kind == 2'd2 && !flush_q``
eqic               ``cancel_sequence``     top-level registers      6      1  clk        1.000  0.205       0.0002   23.4     4.8  yes   ``flush_q || (result_valid && result_kind == 2'd2) || cancel_step_q != 3'd0``
sample_window      ``windows``             sample window         1854      1  clk        0.017  0.017       0.0002   -2.0     0.0  no    ``shift``
=================  ======================  ===================  =====  =====  =======  =======  =====  ===========  =====  ======  ====  ==========================================================================================================================================================================================================================================

5 Saving by unit
================

The estimates of the banks that pay are summed by unit in the table below.

===================  =====  =====  =======
unit                 banks  flops       uW
===================  =====  =====  =======
top-level registers     24   1018   4688.4
lanes 0 to 5             6   1524   2655.8
despreader              17    489   2325.3
sample port              6    260   1209.2
SRAM wrappers            2    228   1059.4
tap service              2    220   1027.7
lane reduction           4    267    975.4
LMS error                7    112    489.8
code generators          1    104    484.3
tap memory wrappers      3    192    398.5
frame sequencer         10    158    389.0
cancel unit              1     64    289.9
AXI registers            5     83    227.8
symbol FIFO              1     13     62.6
total                   89   4732  16283.0
===================  =====  =====  =======

The total of 16.28 mW is the aim of the release.

6 Coverage
==========

The banks hold 8934 flops. The synthesized register list ``registers.tsv of the synthesis of 57bed0c`` keeps 8919 flops, of which 22 are in no bank.
