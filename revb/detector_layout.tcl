# ============================================================================
# detector_layout.tcl -- revision B patched into the grade's routed top
# ============================================================================

# Sourced by flow/eco_stage.tcl. The new terms read the nets that already
# drive the state flops' D pins, so csr_req and the address decode reach
# them through the existing logic and its hold buffers. In IDLE, state[0]'s
# next value is csr_req and state[1]'s is csr_req for a reg-domain register,
# so a det-domain request is D0 and not D1. The state codes are IDLE 00,
# PENDING 01 and CROSSING 10.

set state_0   [flop {u_csr_reg_domain.state[0]$_SDFFE_PP0P_}]
set state_1   [flop {u_csr_reg_domain.state[1]$_SDFFE_PP0P_}]
set cross_req [flop {u_csr_reg_domain.cross_req$_SDFFE_PP0P_}]

set next_0     [eco_pin_net $state_0 D]
set next_1     [eco_pin_net $state_1 D]
set next_cross [eco_pin_net $cross_req D]

set idle_n      [qn {u_csr_reg_domain.u_idle_sync.q$_SDFF_PP0_}]
set ack_n       [qn {u_csr_reg_domain.u_ack_sync.q$_SDFF_PP0_}]
set state_0_n   [qn {u_csr_reg_domain.state[0]$_SDFFE_PP0P_}]
set state_1_n   [qn {u_csr_reg_domain.state[1]$_SDFFE_PP0P_}]

# Fast path: IDLE, a det-domain request, det side idle and acknowledge low
eco_cell revb_port_request NOR2x1_ASAP7_75t_R $state_0 [list A $next_1 B $idle_n Y revb_request]
eco_cell revb_port_idle AND3x1_ASAP7_75t_R $state_0 [list A $state_0_n B $state_1_n C $ack_n Y revb_idle]
eco_cell revb_port_stay NAND2x1_ASAP7_75t_R $state_0 [list A revb_request B revb_idle Y revb_stay]

# CROSSING in place of PENDING, with the request raised
eco_rewire $state_0 D revb_state_0_next
eco_cell revb_state_0 AND2x2_ASAP7_75t_R $state_0 [list A $next_0 B revb_stay Y revb_state_0_next]

eco_rewire $state_1 D revb_state_1_next
eco_cell revb_state_1 AO31x2_ASAP7_75t_R $state_1 \
  [list A1 $next_0 A2 revb_request A3 revb_idle B $next_1 Y revb_state_1_next]

eco_rewire $cross_req D revb_cross_req_next
eco_cell revb_cross_req AO31x2_ASAP7_75t_R $cross_req \
  [list A1 $next_0 A2 revb_request A3 revb_idle B $next_cross Y revb_cross_req_next]
