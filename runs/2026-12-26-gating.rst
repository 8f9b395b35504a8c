Clock gating of idle registers
==============================

Sign-off's power report of release 1.0 (35.68 mW on the workload) put 14.5 mW in the 5,737
flip-flops. An ``sg13g2_sdfrbp_1`` on the free core clock drew about 5 uW whether or not its value
changed, and one behind a closed ``petalite_clock_gate`` about 0.1 uW. ``scripts/idle_registers.py``
lists, from sign-off's ``power/instances.tsv`` and ``activity/activity.tcl``, the register groups
that take a clock edge on every cycle of their clock but whose Q changes in at most 6% of the
cycles, and that draw at least 20 uW::

   python3 scripts/idle_registers.py build/signoff/petalite > idle.tsv

On release 1.0 it listed 127 groups with 10.8 mW between them. Whether a group loads under a
condition was read from the RTL for each one.

Gated groups
------------

A group was gated where the RTL already loads it under a condition, through
``petalite_clock_gate`` with the unit's ``test_enable`` (``scan_en``), so that every gated
flip-flop still shifts. Where the load condition is a few gates from registers it is the gate's
enable. Where it is deep (the running peak compare, the candidate issue logic, the skid pop), the
enable is a shallow condition that covers every load, and the register keeps its own condition
behind the gate. No register loads in a cycle in which it did not load before, and no reset value
changed. No register was given a new enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops
     - Power in release 1.0 (uW)
     - Estimated saving (uW)
   * - ingress
     - ``u_head_gate``, ``u_skid_gate``, ``u_group_gate``
     - 146
     - 566
     - 362
   * - interferer tracker
     - ``u_read_gate``
     - 65
     - 321
     - 265
   * - hop accumulator
     - job, final, candidate, sweep, hold, warm-up, offset and pair gates
     - 133
     - 558
     - 524
   * - search
     - ``u_candidate_gate``, ``u_best_gate``, ``u_result_gate``
     - 110
     - 538
     - 503
   * - normalizer
     - ``u_buffer_gate``, ``u_magnitude_gate``, ``u_walk_gate``
     - 118
     - 583
     - 561
   * - divider
     - ``u_work_gate``
     - 104
     - 520
     - 470
   * - detector
     - ``u_count_gate``
     - 11
     - 51
     - 48
   * - registers
     - ``u_abandoned_gate``, ``u_reports_gate``
     - 24
     - 117
     - 111
   * - AXI slave
     - ``u_capture_gate``, ``u_response_gate``
     - 69
     - 175
     - 168
   * - total
     - 24 gates
     - 780
     - 3,436
     - about 3,011

The saving of a group is its present power times the fraction of cycles in which its gate stays
closed, taken from the enable's static probability in ``activity.tcl``, less 0.1 uW per gated
flip-flop and about 2 uW for the gate. The block then has 76 clock gates.

Groups left on the free clock
-----------------------------

The butterfly pipeline (501 flip-flops, 2.69 mW), the search unit's operand, capture and control
pipelines (336, 1.72 mW) and the bank read words (256, 1.26 mW) load on every cycle, with no enable
in the RTL. Gating them would need a new enable and the decision that an idle stage's contents do
not matter, which changes the function, so they stay on the free clock. Groups whose only
condition is the absence of an occasion start or a flush load on nearly every cycle and would save
nothing, and groups of six flip-flops or fewer do not pay for a gate.

.. csv-table:: Register groups clocked on every cycle that hold for most of the workload (release 1.0)
   :header: "Unit", "Register", "Flip-flops", "Power (uW)", "Q toggle", "Enable in the RTL", "Gated by"
   :widths: 10 26 6 6 6 26 20

   "ingress", "``skid_entry``", 86, 329.3, 0.02%, "yes", "u_head_gate (entry 0), u_skid_gate (entry 1)"
   "ingress", "``sample_count``", 30, 119.4, 3.43%, "yes", "u_head_gate"
   "ingress", "``group_count``", 30, 116.8, 0.00%, "yes", "u_group_gate"
   "ingress", "``pair_address_current``", 9, 39.8, 3.48%, "none, loaded every cycle", "not gated"
   "ingress", "``pair_address_previous``", 9, 39.7, 3.47%, "none, loaded every cycle", "not gated"
   "ingress", "``stage1_address``", 9, 38.3, 3.81%, "none, loaded every cycle", "not gated"
   "ingress", "``stage3_key``", 9, 36.1, 3.80%, "none, loaded every cycle", "not gated"
   "ingress", "``stage4_address``", 9, 35.7, 3.81%, "none, loaded every cycle", "not gated"
   "ingress", "``stage2_key``", 9, 34.6, 3.80%, "none, loaded every cycle", "not gated"
   "tracker", "``read_address``", 27, 136.9, 1.42%, "yes", "u_read_gate"
   "tracker", "``energy_next_tone``", 18, 88.6, 0.29%, "yes", "u_read_gate"
   "tracker", "``i_magnitude``", 16, 76.8, 3.53%, "none, loaded every cycle", "not gated"
   "tracker", "``q_magnitude``", 16, 73.7, 3.55%, "none, loaded every cycle", "not gated"
   "tracker", "``threshold_bits``", 8, 40.6, 0.00%, "yes", "u_read_gate"
   "tracker", "``flag_phase``", 8, 40.3, 0.11%, "none, loaded every cycle (state machine)", "not gated"
   "tracker", "``flag_read_tone``", 6, 30.5, 0.86%, "yes", "u_read_gate"
   "tracker", "``flag_count``", 6, 30.4, 0.86%, "yes, but in the block with done and tone_flagged, 6 flops", "not gated (small)"
   "tracker", "``square_tone``", 6, 29.3, 0.85%, "none, loaded every cycle", "not gated"
   "tracker", "``energy_tone_1``", 6, 29.0, 0.85%, "none, loaded every cycle", "not gated"
   "tracker", "``energy_tone_2``", 6, 28.8, 0.85%, "none, loaded every cycle", "not gated"
   "tracker", "``energy_tone``", 6, 28.7, 0.85%, "only the absence of an occasion start", "not gated (no saving)"
   "tracker", "``magnitude_tone``", 6, 28.7, 0.85%, "none, loaded every cycle", "not gated"
   "tracker", "``flag_data``", 5, 25.4, 0.11%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``slot_address``", 72, 317.4, 1.15%, "only the absence of an occasion start", "not gated (no saving)"
   "hop accumulator", "``job_count``", 27, 103.8, 0.00%, "yes", "u_job_gate"
   "hop accumulator", "``final_candidates``", 21, 99.9, 0.00%, "yes", "u_final_gate"
   "hop accumulator", "``slot_sector``", 20, 92.8, 0.04%, "only the absence of an occasion start", "not gated (no saving)"
   "hop accumulator", "``slot_bank``", 16, 73.6, 0.16%, "only the absence of an occasion start", "not gated (no saving)"
   "hop accumulator", "``slot_final``", 10, 51.0, 0.08%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``slot_first``", 9, 47.4, 4.86%, "only the absence of an occasion start", "not gated (no saving)"
   "hop accumulator", "``sweep_address``", 9, 45.8, 0.03%, "yes", "u_sweep_gate"
   "hop accumulator", "``u_hopping.warmup_count``", 8, 40.6, 0.01%, "yes", "u_warmup_gate"
   "hop accumulator", "``hold_address``", 9, 40.6, 0.10%, "yes", "u_hold_gate"
   "hop accumulator", "``cand_address``", 9, 39.5, 1.15%, "yes", "u_candidate_gate"
   "hop accumulator", "``pair_read_address_previous``", 9, 38.3, 3.47%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``pair_read_address_current``", 9, 38.3, 3.48%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``slot_update``", 8, 35.9, 0.27%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``job_number``", 9, 34.6, 0.00%, "yes", "u_job_gate"
   "hop accumulator", "``u_hopping.finish_repetition``", 7, 28.1, 0.00%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``shift_amount``", 5, 25.4, 0.00%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``job_state``", 5, 24.0, 0.11%, "none, loaded every cycle (state machine)", "not gated"
   "hop accumulator", "``cand_tone_current``", 6, 23.5, 0.88%, "yes", "u_candidate_gate"
   "hop accumulator", "``cand_tone_previous``", 6, 23.4, 0.87%, "yes", "u_candidate_gate"
   "hop accumulator", "``slot_end``", 4, 20.4, 0.11%, "none, loaded every cycle", "not gated"
   "hop accumulator", "``eval_local``", 4, 20.0, 1.16%, "yes, 6 flops with eval_bank, loads every few cycles while candidates are evaluated", "not gated (small)"
   "banks", "``g_bank[1].u_bank.imag_word``", 32, 162.5, 0.02%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[2].u_bank.imag_word``", 32, 162.0, 0.06%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[0].u_bank.imag_word``", 32, 161.8, 0.07%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[3].u_bank.imag_word``", 32, 159.9, 0.06%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[2].u_bank.real_word``", 32, 154.5, 0.14%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[1].u_bank.real_word``", 32, 154.5, 0.08%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[0].u_bank.real_word``", 32, 154.2, 0.12%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[3].u_bank.real_word``", 32, 151.9, 0.15%, "none, loaded every cycle (read data of the bin macros)", "not gated"
   "banks", "``g_bank[2].u_bank.add_address``", 9, 39.9, 1.15%, "only the absence of a flush", "not gated (no saving)"
   "banks", "``g_bank[2].u_bank.read_pending_address``", 9, 39.9, 1.15%, "only the absence of a flush", "not gated (no saving)"
   "search", "``operand_word``", 64, 328.4, 0.41%, "none, loaded every cycle", "not gated"
   "search", "``capture``", 64, 327.7, 0.44%, "none, loaded every cycle", "not gated"
   "search", "``control_count``", 48, 260.5, 5.92%, "none, loaded every cycle", "not gated"
   "search", "``pair_noise``", 34, 173.7, 0.34%, "none, loaded every cycle", "not gated"
   "search", "``noise_sum``", 24, 122.0, 0.06%, "yes, but true in every idle cycle (cleared while no result is held)", "not gated (no saving)"
   "search", "``control_stage``", 24, 110.6, 0.16%, "none, loaded every cycle", "not gated"
   "search", "``cycle_noise``", 18, 92.3, 0.34%, "none, loaded every cycle", "not gated"
   "search", "``result_noise``", 17, 85.7, 0.00%, "yes", "u_result_gate"
   "search", "``cycle_value_next``", 16, 82.3, 0.47%, "none, loaded every cycle", "not gated"
   "search", "``cycle_value``", 16, 81.9, 0.47%, "none, loaded every cycle", "not gated"
   "search", "``best_value``", 16, 81.6, 0.01%, "yes", "u_best_gate"
   "search", "``result_peak``", 16, 80.5, 0.00%, "yes", "u_result_gate"
   "search", "``input_imag``", 14, 71.9, 0.02%, "none, loaded every cycle (zero outside the first stage)", "not gated"
   "search", "``input_real``", 14, 71.3, 0.02%, "none, loaded every cycle (zero outside the first stage)", "not gated"
   "search", "``write_address``", 12, 62.0, 5.03%, "none, loaded every cycle", "not gated"
   "search", "``read_address``", 12, 61.6, 5.03%, "none, loaded every cycle", "not gated"
   "search", "``cycle_timing``", 7, 37.5, 5.14%, "none, loaded every cycle", "not gated"
   "search", "``cycle_timing_next``", 7, 36.6, 5.14%, "none, loaded every cycle", "not gated"
   "search", "``best_timing``", 7, 35.8, 0.00%, "yes", "u_best_gate"
   "search", "``result_timing``", 7, 35.2, 0.00%, "yes", "u_result_gate"
   "search", "``twiddle_index``", 6, 34.5, 4.31%, "none, loaded every cycle", "not gated"
   "search", "``issue_count``", 6, 33.8, 5.92%, "yes, 6 flops, true 18% of the time", "not gated (small)"
   "search", "``control_valid``", 8, 31.7, 0.00%, "none, loaded every cycle", "not gated"
   "search", "``result_candidate``", 6, 27.2, 0.01%, "yes", "u_result_gate"
   "search", "``transform_candidate``", 6, 27.1, 0.01%, "yes", "u_candidate_gate"
   "search", "``peak_candidate``", 6, 27.0, 0.01%, "yes", "u_candidate_gate"
   "search", "``result_exponent``", 5, 25.2, 0.00%, "yes", "u_result_gate"
   "search", "``transform_exponent``", 5, 25.2, 0.00%, "yes", "u_candidate_gate"
   "search", "``peak_exponent``", 5, 25.2, 0.00%, "yes", "u_candidate_gate"
   "search", "``transform_shift``", 5, 23.4, 0.00%, "yes", "u_candidate_gate"
   "butterfly", "``g_butterfly[0].u_butterfly.real_vectors``", 81, 451.9, 5.40%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.imag_vectors``", 81, 442.9, 4.74%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.real_partial``", 31, 173.1, 4.74%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.imag_partial``", 31, 163.6, 1.54%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.imag_digits``", 23, 131.6, 4.93%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.real_digits``", 20, 116.1, 5.35%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.difference_total``", 18, 92.5, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.difference_imag``", 17, 87.5, 0.50%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.difference_real``", 17, 87.4, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.shared_digits``", 15, 84.4, 4.40%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.rotated_real``", 16, 82.7, 0.50%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.sum_real``", 16, 82.6, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.rotated_imag``", 16, 82.2, 0.50%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.sum_imag``", 16, 82.1, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.last_sum_imag``", 16, 81.9, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.last_sum_real``", 16, 81.9, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.late_sum_real``", 16, 81.8, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.early_sum_imag``", 16, 81.8, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.late_sum_imag``", 16, 81.8, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.early_sum_real``", 16, 81.8, 0.49%, "none, loaded every cycle (pipeline)", "not gated"
   "butterfly", "``g_butterfly[0].u_butterfly.imag_rows``", 7, 40.7, 5.50%, "none, loaded every cycle (pipeline)", "not gated"
   "normalizer", "``buffer_imag``", 27, 136.1, 0.02%, "yes", "u_buffer_gate"
   "normalizer", "``buffer_real``", 27, 136.0, 0.02%, "yes", "u_buffer_gate"
   "normalizer", "``magnitude_bits``", 27, 135.7, 0.00%, "yes", "u_magnitude_gate"
   "normalizer", "``buffer_count``", 10, 49.4, 0.07%, "yes", "u_buffer_gate"
   "normalizer", "``bins_candidate``", 6, 27.3, 0.01%, "yes", "u_walk_gate"
   "normalizer", "``bin_request_candidate``", 6, 27.1, 0.01%, "yes", "u_walk_gate"
   "normalizer", "``magnitude_length``", 5, 25.6, 0.00%, "none, loaded every cycle", "not gated"
   "divider", "``imag_quotient``", 27, 137.2, 0.15%, "yes", "u_work_gate"
   "divider", "``real_quotient``", 27, 137.1, 0.15%, "yes", "u_work_gate"
   "divider", "``divisor_triple``", 11, 52.6, 0.07%, "yes", "u_work_gate"
   "divider", "``real_remainder``", 10, 50.8, 0.02%, "yes", "u_work_gate"
   "divider", "``imag_remainder``", 10, 50.7, 0.02%, "yes", "u_work_gate"
   "divider", "``divisor``", 10, 48.4, 0.07%, "yes", "u_work_gate"
   "detector", "``threshold_product``", 25, 126.2, 0.00%, "none, loaded every cycle", "not gated"
   "detector", "``report_count``", 8, 36.2, 0.01%, "yes", "u_count_gate"
   "detector", "``entry_valid``", 4, 20.3, 0.02%, "none, loaded every cycle", "not gated"
   "registers", "``abandoned``", 16, 81.2, 0.00%, "yes", "u_abandoned_gate"
   "registers", "``flagged``", 16, 66.4, 0.01%, "none, loaded every cycle (adds the flagged tones of every cycle)", "not gated"
   "registers", "``reports``", 8, 36.3, 0.01%, "yes", "u_reports_gate"
   "AXI", "``s_axi_rdata``", 26, 66.1, 0.00%, "yes", "u_response_gate"
   "AXI", "``access_write_data``", 25, 63.5, 0.00%, "yes", "u_capture_gate"
   "AXI", "``access_word``", 10, 25.4, 0.00%, "yes", "u_capture_gate"

Verification
------------

``make bench`` (``signoff run signoff/petalite.toml --only lock,design,bench,coverage,mutants``)
passes on the gated RTL with the testbench unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Gated RTL
   * - Line coverage
     - 99.27%
     - 99.29%
   * - Branch coverage
     - 98.07%
     - 98.18%
   * - Mutants caught
     - 93.33%
     - 93.33%
   * - Control mutants caught
     - 100%
     - 100%
   * - Search cycles
     - 448
     - 448
   * - Response cycles
     - 65,010
     - 65,010
   * - Synthesized cells
     - 39,821
     - 39,319
   * - Clock gates
     - 52
     - 76

The mutant check draws 30 mutants from the synthesized netlist, so each netlist draws a different
set. One intermediate version gated the hopping pair offsets together with the warm-up count, and
its draw held a stuck-at on the hold path of ``offset_current`` that survived at 90%. The two
were given gates of their own, and the final draw has the same two survivors as release 1.0.
``scripts/four_state.py`` and ``tb/bank_checks.py`` pass.

Two changes of the flow came with the new netlist. Placement left three long-wire buffers of
banks 1 and 3 east of their macros, outside every row (DPL-0036), and ``flow/resize.tcl`` now
takes the other side of a macro that sits against the core edge. At global routing the same
happened to seven repair buffers in the strip east of the banks and in their back halo, and
``move_out_of_blockages`` now counts both as the macro's (``flow/blockages.tcl``).

The saving on the routed layout is given by the release run's sign-off power report.
