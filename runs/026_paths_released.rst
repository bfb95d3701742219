.. Written by make grade-paths (scripts/grade_path_groups.tcl) on the released base layouts of run 024, rebuilt from ab852a8, then cut to the tables.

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
     - -101.0
     - 6
     - 1
     - -66
     - output port budget, repeated long wire
   * - top
     - ``u_egress``
     - ``out egress_data[*]``
     - -97.1
     - 6
     - 1
     - -66
     - output port budget, repeated long wire
   * - top
     - ``u_replay``
     - ``u_replay``
     - -78.9
     - 26
     - 1
     - -80
     - deep logic, 24 levels, late launch clock
   * - flat
     - ``u_replay``
     - ``u_replay``
     - -78.9
     - 26
     - 1
     - -80
     - deep logic, 24 levels, late launch clock
   * - top
     - ``u_registers``
     - ``u_registers``
     - -74.9
     - 20
     - 0
     - -64
     - carry chain, bit 1 to 31, late launch clock
   * - flat
     - ``u_registers``
     - ``u_registers``
     - -74.9
     - 20
     - 0
     - -64
     - carry chain, bit 1 to 31, late launch clock
   * - slice
     - ``u_throttle``
     - ``u_throttle``
     - -67.4
     - 28
     - 0
     - -49
     - ripple adder chain
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/u_throttle``
     - -67.4
     - 28
     - 0
     - -71
     - ripple adder chain, late launch clock
   * - top
     - ``u_overload``
     - ``u_overload``
     - -45.6
     - 18
     - 1
     - -65
     - deep logic, 17 levels, late launch clock
   * - flat
     - ``u_overload``
     - ``u_overload``
     - -45.6
     - 18
     - 1
     - -65
     - deep logic, 17 levels, late launch clock
   * - top
     - ``u_merger``
     - ``u_merger``
     - -40.0
     - 24
     - 0
     - -67
     - carry chain, bit 1 to 63, late launch clock
   * - flat
     - ``u_merger``
     - ``u_merger``
     - -40.0
     - 24
     - 0
     - -67
     - carry chain, bit 1 to 63, late launch clock
   * - slice
     - ``u_throttle``
     - ``g_class[*].u_queue``
     - -33.2
     - 18
     - 3
     - -42
     - deep logic, 14 levels
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/g_class[*].u_queue``
     - -33.1
     - 18
     - 3
     - -63
     - deep logic, 14 levels, late launch clock
   * - slice
     - ``u_slot_store.g_bank[*].u_buffer``
     - ``u_throttle``
     - -27.5
     - 26
     - 2
     - -33
     - deep logic, 24 levels
   * - flat
     - ``u_slice*/u_slot_store.g_bank[*].u_buffer``
     - ``u_slice*/u_throttle``
     - -27.4
     - 26
     - 2
     - -54
     - deep logic, 24 levels
   * - flat
     - ``u_slice*/u_entry``
     - ``u_slice*/u_throttle``
     - -22.9
     - 22
     - 2
     - -50
     - deep logic, 15 levels
   * - slice
     - ``u_entry``
     - ``u_throttle``
     - -22.8
     - 22
     - 2
     - -29
     - deep logic, 15 levels
   * - slice
     - ``u_slot_store.g_bank[*].u_buffer``
     - ``u_dispatcher``
     - -21.5
     - 8
     - 8
     - -38
     - repeated long wire
   * - flat
     - ``u_slice*/u_slot_store.g_bank[*].u_buffer``
     - ``u_slice*/u_dispatcher``
     - -21.4
     - 8
     - 8
     - -59
     - repeated long wire
   * - slice
     - ``g_class[*].u_queue``
     - ``u_dispatcher``
     - -20.0
     - 21
     - 0
     - -52
     - ripple adder chain
   * - flat
     - ``u_slice*/g_class[*].u_queue``
     - ``u_slice*/u_dispatcher``
     - -20.0
     - 21
     - 0
     - -73
     - ripple adder chain, late launch clock
   * - slice
     - ``u_throttle``
     - ``u_slot_store.g_bank[*].u_ram``
     - -15.9
     - 24
     - 2
     - -66
     - deep logic, 19 levels, late launch clock
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/u_slot_store.g_bank[*].u_ram``
     - -15.9
     - 24
     - 2
     - -87
     - deep logic, 19 levels, late launch clock
   * - top
     - ``u_merger``
     - ``u_replay``
     - -13.3
     - 23
     - 1
     - -50
     - deep logic, 21 levels
   * - flat
     - ``u_merger``
     - ``u_replay``
     - -13.3
     - 23
     - 1
     - -50
     - deep logic, 21 levels
   * - top
     - ``u_merger``
     - ``u_egress``
     - -8.0
     - 15
     - 3
     - -63
     - late launch clock
   * - flat
     - ``u_merger``
     - ``u_egress``
     - -8.0
     - 15
     - 3
     - -63
     - late launch clock
   * - slice
     - ``u_throttle``
     - ``u_slot_store.g_bank[*].u_pending``
     - -4.2
     - 18
     - 3
     - -97
     - deep logic, 13 levels, late launch clock
   * - flat
     - ``u_slice*/u_throttle``
     - ``u_slice*/u_slot_store.g_bank[*].u_pending``
     - -4.1
     - 18
     - 3
     - -118
     - deep logic, 13 levels, late launch clock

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
     - -42.4
     - 27
     - ``u_throttle.g_session[2].total_after_drop[0]$_SDFF_PP0_/QN`` to ``u_throttle.g_session[2].total_after_drop[19]$_SDFF_PP0_/D``
   * - slice
     - pending bit set and clear
     - 140.6
     - 14
     - ``u_slot_store.g_bank[3].u_pending.g_group[5].bits[20]$_SDFF_PP0_/QN`` to ``u_slot_store.g_bank[1].u_pending.g_group[5].u_gate.u_icg/ENA``
   * - flat
     - session window charge and compare
     - -42.4
     - 27
     - ``u_slice3/u_throttle.g_session[2].total_after_drop[0]$_SDFF_PP0_/QN`` to ``u_slice3/u_throttle.g_session[2].total_after_drop[19]$_SDFF_PP0_/D``
   * - flat
     - pending bit set and clear
     - 140.6
     - 14
     - ``u_slice0/u_slot_store.g_bank[3].u_pending.g_group[5].bits[20]$_SDFF_PP0_/QN`` to ``u_slice0/u_slot_store.g_bank[1].u_pending.g_group[5].u_gate.u_icg/ENA``
