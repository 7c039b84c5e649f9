# Sticky STATUS.WALK_ERROR on release 2.0's spare cells, read by flow/eco_spare.tcl. The mapping and the
# gate count behind it are derived in doc/plan.rst.

# Nets of release 2.0 that the change reads, each found by a pin on it before anything changes
set eco_sources {
    segment_end         {u_sequencer/_4215_ A2}
    issue_error         {u_sequencer/_4215_ A3}
    q_reset             {rebuffer2266 A}
    q_stopped           {u_apb_bridge/u_q_release/chain[1]$_DFF_PN0_ QN}
    walk_error_n        {u_sequencer/walk_error$_SDFFE_PP0P_ QN}
    flag_synced_n       {u_apb_bridge/u_status_sync/q[0]$_SDFF_PP0_ QN}
    primed0_n           {u_apb_bridge/primed[0]$_SDFFE_PP0P_ QN}
    primed1_n           {u_apb_bridge/primed[1]$_SDFFE_PP0P_ QN}
    p_reset             {u_apb_bridge/_2721_ B}
    write_lane0         {u_control_registers/_1047_ Y}
    offset_high_zero    {u_control_registers/_1050_ Y}
    offset_low_status   {u_control_registers/_1179_ Y}
    pwdata3             {input3371 Y}
    scan_link_q0        {u_sequencer/queue_tail[1]$_SDFFE_PP0P_ SI}
    scan_enable_q0      {u_sequencer/queue_tail[1]$_SDFFE_PP0P_ SE}
    scan_link_q1        {u_sequencer/bridge_read_data[19]$_DFFE_PP_ SI}
    scan_enable_q1      {u_sequencer/bridge_read_data[19]$_DFFE_PP_ SE}
    scan_link_p0        {u_control_registers/reg_image_step[28]$_SDFFE_PP0P_ SI}
    scan_enable_p0      {u_control_registers/reg_image_step[28]$_SDFFE_PP0P_ SE}
    scan_link_p1        {u_control_registers/reg_image_base[1]$_SDFFE_PP0P_ SI}
    scan_enable_p1      {u_control_registers/reg_image_base[1]$_SDFFE_PP0P_ SE}
}

# Flops and the register whose clock leaf domain they take
set eco_flops {
    spare_2_0_flop u_sequencer/walk_error$_SDFFE_PP0P_
    spare_2_1_flop u_sequencer/walk_error$_SDFFE_PP0P_
    spare_2_2_flop u_apb_bridge/u_status_sync/q[0]$_SDFF_PP0_
    spare_2_3_flop u_apb_bridge/u_status_sync/q[0]$_SDFF_PP0_
}

# Pins and the nets they join: a source above, or a new net of the ECO, named after its signal
set eco_connections {
    spare_2_0_nand2_0 A  segment_end
    spare_2_0_nand2_0 B  issue_error
    spare_2_0_nand2_0 Y  walk_event_n
    spare_2_0_nor2_0  A  walk_event_n
    spare_2_0_nor2_0  B  q_stopped
    spare_2_0_nor2_0  Y  walk_event
    spare_2_0_flop    D  walk_event
    spare_2_0_flop    QN walk_delay0_n
    spare_2_1_inv_0   A  walk_delay0_n
    spare_2_1_inv_0   Y  walk_delay0
    spare_2_1_flop    D  walk_delay0
    spare_2_1_flop    QN walk_delay1_n
    spare_2_1_nand2_0 A  walk_delay0_n
    spare_2_1_nand2_0 B  walk_delay1_n
    spare_2_1_nand2_0 Y  walk_delay_any
    spare_2_1_nand2_1 A  q_stopped
    spare_2_1_nand2_1 B  walk_error_n
    spare_2_1_nand2_1 Y  walk_keep
    spare_2_1_aoi22   A1 walk_event
    spare_2_1_aoi22   A2 walk_event
    spare_2_1_aoi22   B1 walk_delay_any
    spare_2_1_aoi22   B2 walk_keep
    spare_2_1_aoi22   Y  walk_flag_n
    spare_2_0_nor2_1  A  q_reset
    spare_2_0_nor2_1  B  walk_flag_n
    spare_2_0_nor2_1  Y  walk_flag_next
    u_sequencer/walk_error$_SDFFE_PP0P_ D walk_flag_next

    spare_2_2_nor2_0  A  primed0_n
    spare_2_2_nor2_0  B  primed1_n
    spare_2_2_nor2_0  Y  primed_full
    spare_2_2_nand2_0 A  primed_full
    spare_2_2_nand2_0 B  flag_synced_n
    spare_2_2_nand2_0 Y  arm_now_n
    spare_2_2_aoi22   A1 p_reset
    spare_2_2_aoi22   A2 p_reset
    spare_2_2_aoi22   B1 walk_armed_n
    spare_2_2_aoi22   B2 arm_now_n
    spare_2_2_aoi22   Y  walk_armed_next
    spare_2_2_flop    D  walk_armed_next
    spare_2_2_flop    QN walk_armed_n

    spare_2_3_nand2_0 A  write_lane0
    spare_2_3_nand2_0 B  offset_high_zero
    spare_2_3_nand2_0 Y  clear_write_n
    spare_2_3_nand2_1 A  offset_low_status
    spare_2_3_nand2_1 B  pwdata3
    spare_2_3_nand2_1 Y  clear_data_n
    spare_2_3_nor2_0  A  clear_write_n
    spare_2_3_nor2_0  B  clear_data_n
    spare_2_3_nor2_0  Y  walk_clear
    spare_2_3_oai22   A1 walk_armed_n
    spare_2_3_oai22   A2 flag_synced_n
    spare_2_3_oai22   B1 walk_sticky_n
    spare_2_3_oai22   B2 walk_clear
    spare_2_3_oai22   Y  walk_sticky_hold
    spare_2_3_inv_0   A  walk_sticky_hold
    spare_2_3_inv_0   Y  walk_sticky_hold_n
    spare_2_3_nor2_1  A  p_reset
    spare_2_3_nor2_1  B  walk_sticky_hold_n
    spare_2_3_nor2_1  Y  walk_sticky_next
    spare_2_3_flop    D  walk_sticky_next
    spare_2_3_flop    QN walk_sticky_n
    u_apb_bridge/_2338_ A walk_sticky_n
    u_apb_bridge/_2338_ B walk_sticky_n

    spare_2_0_flop    SI scan_link_q0
    spare_2_0_flop    SE scan_enable_q0
    u_sequencer/queue_tail[1]$_SDFFE_PP0P_ SI walk_delay0_n
    spare_2_1_flop    SI scan_link_q1
    spare_2_1_flop    SE scan_enable_q1
    u_sequencer/bridge_read_data[19]$_DFFE_PP_ SI walk_delay1_n
    spare_2_2_flop    SI scan_link_p0
    spare_2_2_flop    SE scan_enable_p0
    u_control_registers/reg_image_step[28]$_SDFFE_PP0P_ SI walk_armed_n
    spare_2_3_flop    SI scan_link_p1
    spare_2_3_flop    SE scan_enable_p1
    u_control_registers/reg_image_base[1]$_SDFFE_PP0P_ SI walk_sticky_n
}

# Each used flop joins a scan chain ahead of a chained register of its own clock leaf, a few um away:
# it takes that register's scan input and enable nets, and its output becomes the register's scan input.
# The four links lie on chains 2, 3 and 4, so that the chain lengths stay within four flops.
set eco_scan {
    spare_2_0_flop u_sequencer/queue_tail[1]$_SDFFE_PP0P_
    spare_2_1_flop u_sequencer/bridge_read_data[19]$_DFFE_PP_
    spare_2_2_flop u_control_registers/reg_image_step[28]$_SDFFE_PP0P_
    spare_2_3_flop u_control_registers/reg_image_base[1]$_SDFFE_PP0P_
}
