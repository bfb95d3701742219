.. Written by make grade-paths (scripts/grade_path_groups.tcl) on the grade's layouts after the post-route ECO (GRADE_OUTLINE=1ghz, results 1ghz_eco), then cut to the tables.

.. list-table::
   :header-rows: 1

   * - Level
     - Start group
     - End group
     - Slack (ps)
     - Logic depth
     - Wire share (%)
     - Skew (ps)
     - Cause
   * - flat
     - ``u_egress``
     - ``out egress_data[*]``
     - 35.7
     - 3
     - 4
     - -85
     - output port budget, late launch clock
   * - slice
     - ``u_entry``
     - ``out entry_ready``
     - 38.0
     - 2
     - 0
     - -19
     - output port budget
   * - slice
     - ``g_class[*].u_queue``
     - ``u_dispatcher``
     - 47.5
     - 21
     - 1
     - -53
     - ripple adder chain
   * - flat
     - ``u_slice*/g_class[*].u_queue``
     - ``u_slice*/u_dispatcher``
     - 47.5
     - 21
     - 1
     - -73
     - ripple adder chain, late launch clock
   * - slice
     - ``cycle_count[*]``
     - ``cycle_count[*]``
     - 57.8
     - 29
     - 1
     - -39
     - carry chain, bit 1 to 31
   * - flat
     - ``u_slice*/cycle_count[*]``
     - ``u_slice*/cycle_count[*]``
     - 57.8
     - 29
     - 1
     - -59
     - carry chain, bit 1 to 31
   * - flat
     - ``u_egress``
     - ``out egress_link_up``
     - 73.1
     - 2
     - 6
     - -68
     - output port budget, late launch clock
   * - top
     - ``u_egress``
     - ``out egress_data[*]``
     - 73.8
     - 3
     - 4
     - -72
     - output port budget, late launch clock
   * - slice
     - ``u_throttle``
     - ``u_throttle``
     - 74.1
     - 18
     - 1
     - -36
     - deep logic, 14 levels
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/u_throttle``
     - 74.1
     - 18
     - 1
     - -56
     - deep logic, 14 levels
   * - slice
     - ``u_throttle``
     - ``u_slot_store.g_bank[*].u_ram``
     - 82.0
     - 22
     - 3
     - -75
     - deep logic, 19 levels, late launch clock
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/u_slot_store.g_bank[*].u_ram``
     - 82.0
     - 22
     - 3
     - -95
     - deep logic, 19 levels, late launch clock
   * - slice
     - ``u_dispatcher``
     - ``g_class[*].u_queue``
     - 83.4
     - 18
     - 1
     - -35
     - deep logic, 15 levels
   * - flat
     - ``u_slice*/u_dispatcher``
     - ``u_slice*/g_class[*].u_queue``
     - 83.4
     - 18
     - 1
     - -55
     - deep logic, 15 levels
   * - flat
     - ``u_slice*/u_notice``
     - ``out scan_out[*]``
     - 86.0
     - 3
     - 14
     - -61
     - slice-top crossing, output port budget, late launch clock
   * - flat
     - ``u_slice*/u_throttle``
     - ``out scan_out[*]``
     - 86.4
     - 3
     - 18
     - -57
     - slice-top crossing, output port budget
   * - top
     - ``in replay_start[*]``
     - ``u_replay``
     - 87.8
     - 4
     - 1
     - -35
     - input port budget, repeated long wire
   * - top
     - ``u_slice*/scan_out``
     - ``out scan_out[*]``
     - 89.9
     - 2
     - 6
     - 182
     - output port budget, macro clock-to-out
   * - slice
     - ``u_slot_store.g_bank[*].u_buffer``
     - ``u_throttle``
     - 90.5
     - 25
     - 2
     - -60
     - deep logic, 24 levels
   * - flat
     - ``u_slice*/u_slot_store.g_bank[*].u_buffer``
     - ``u_slice*/u_throttle``
     - 90.5
     - 25
     - 2
     - -80
     - deep logic, 24 levels, late launch clock
   * - slice
     - ``u_throttle``
     - ``g_class[*].u_queue``
     - 92.5
     - 24
     - 2
     - -36
     - deep logic, 17 levels
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/g_class[*].u_queue``
     - 92.5
     - 24
     - 2
     - -57
     - deep logic, 17 levels
   * - top
     - ``in credit_return``
     - ``u_egress``
     - 93.7
     - 3
     - 7
     - -64
     - input port budget, late launch clock
   * - top
     - ``u_registers``
     - ``u_registers``
     - 94.3
     - 19
     - 0
     - -62
     - carry chain, bit 0 to 31, late launch clock
   * - flat
     - ``u_registers``
     - ``u_registers``
     - 94.3
     - 19
     - 0
     - -62
     - carry chain, bit 0 to 31, late launch clock
   * - flat
     - ``u_reset.u_link_sync``
     - ``out egress_valid``
     - 96.8
     - 2
     - 13
     - -68
     - output port budget, late launch clock

**One-cycle loops**

.. list-table::
   :header-rows: 1

   * - Level
     - Loop
     - Slack (ps)
     - Logic depth
     - Worst path
   * - slice
     - session window charge and compare
     - 102.0
     - 29
     - ``u_throttle.g_session[3].total_after_drop[0]$_SDFF_PP0_/QN`` to ``u_throttle.g_session[3].total_after_drop[19]$_SDFF_PP0_/D``
   * - slice
     - pending bit set and clear
     - 122.4
     - 15
     - ``u_slot_store.g_bank[1].u_pending.g_group[5].bits[25]$_SDFF_PP0_/QN`` to ``u_slot_store.g_bank[2].u_pending.g_group[6].u_gate.u_icg/ENA``
   * - flat
     - session window charge and compare
     - 102.0
     - 29
     - ``u_slice3/u_throttle.g_session[3].total_after_drop[0]$_SDFF_PP0_/QN`` to ``u_slice3/u_throttle.g_session[3].total_after_drop[19]$_SDFF_PP0_/D``
   * - flat
     - pending bit set and clear
     - 122.4
     - 15
     - ``u_slice3/u_slot_store.g_bank[1].u_pending.g_group[5].bits[25]$_SDFF_PP0_/QN`` to ``u_slice3/u_slot_store.g_bank[2].u_pending.g_group[6].u_gate.u_icg/ENA``
