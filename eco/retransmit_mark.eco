# Retransmit mark ECO of release 1.1 (design review B6), as new cells on the final database of release 1.0
# (R18, commit fe93a65). Per lane, a head loaded at the last edge takes the mark of the grant stage when the
# flows match: stage 5's mark for a pop at k + 4 and stage 6's for a pop at k + 5.
#
# Statements: net NAME; cell NAME MASTER near INSTANCE PIN=NET ...; connect INSTANCE/PIN NET. A net given as
# INSTANCE/PIN is the net on that pin of the start database. Flip-flops give QN only, so the compares run on
# inverted flows and the head's retransmit bit goes out inverted, as the flip-flop's QN did.

# lane 0

# head flow, buffered at the head for the run to the grant stages
net eco_mark0_head_flow_0
net eco_mark0_head_flow_1
net eco_mark0_head_flow_2
net eco_mark0_head_flow_3
net eco_mark0_head_flow_4
net eco_mark0_head_flow_5
net eco_mark0_head_flow_6
net eco_mark0_head_flow_7
cell eco_mark0_head_buffer_0 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[0]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[0]$_DFFE_PP_/QN Y=eco_mark0_head_flow_0
cell eco_mark0_head_buffer_1 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[1]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[1]$_DFFE_PP_/QN Y=eco_mark0_head_flow_1
cell eco_mark0_head_buffer_2 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[2]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[2]$_DFFE_PP_/QN Y=eco_mark0_head_flow_2
cell eco_mark0_head_buffer_3 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[3]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[3]$_DFFE_PP_/QN Y=eco_mark0_head_flow_3
cell eco_mark0_head_buffer_4 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[4]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[4]$_DFFE_PP_/QN Y=eco_mark0_head_flow_4
cell eco_mark0_head_buffer_5 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[5]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[5]$_DFFE_PP_/QN Y=eco_mark0_head_flow_5
cell eco_mark0_head_buffer_6 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[6]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[6]$_DFFE_PP_/QN Y=eco_mark0_head_flow_6
cell eco_mark0_head_buffer_7 BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_flow[7]$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_flow[7]$_DFFE_PP_/QN Y=eco_mark0_head_flow_7

# stage marks, buffered at the grant stage: the mark of stage 6 and the grant's own mark, ahead of stage 6
net eco_mark0_mark6_n
net eco_mark0_mark5
cell eco_mark0_mark6_buffer BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.stage_mark_retx$_SDFF_PP0_ A=lane_slice[0].lane_unit.stage_mark_retx$_SDFF_PP0_/QN Y=eco_mark0_mark6_n
cell eco_mark0_mark5_buffer BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.stage_mark_retx$_SDFF_PP0_ A=lane_slice[0].lane_unit.stage_mark_retx$_SDFF_PP0_/D Y=eco_mark0_mark5

# flow compares beside the stage registers
net eco_mark0_differ5_0
net eco_mark0_differ5_1
net eco_mark0_differ5_2
net eco_mark0_differ5_3
net eco_mark0_differ5_4
net eco_mark0_differ5_5
net eco_mark0_differ5_6
net eco_mark0_differ5_7
cell eco_mark0_xor5_0 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][0]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][0]$_DFF_P_/QN B=eco_mark0_head_flow_0 Y=eco_mark0_differ5_0
cell eco_mark0_xor5_1 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][1]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][1]$_DFF_P_/QN B=eco_mark0_head_flow_1 Y=eco_mark0_differ5_1
cell eco_mark0_xor5_2 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][2]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][2]$_DFF_P_/QN B=eco_mark0_head_flow_2 Y=eco_mark0_differ5_2
cell eco_mark0_xor5_3 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][3]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][3]$_DFF_P_/QN B=eco_mark0_head_flow_3 Y=eco_mark0_differ5_3
cell eco_mark0_xor5_4 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][4]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][4]$_DFF_P_/QN B=eco_mark0_head_flow_4 Y=eco_mark0_differ5_4
cell eco_mark0_xor5_5 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][5]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][5]$_DFF_P_/QN B=eco_mark0_head_flow_5 Y=eco_mark0_differ5_5
cell eco_mark0_xor5_6 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][6]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][6]$_DFF_P_/QN B=eco_mark0_head_flow_6 Y=eco_mark0_differ5_6
cell eco_mark0_xor5_7 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][7]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[5][7]$_DFF_P_/QN B=eco_mark0_head_flow_7 Y=eco_mark0_differ5_7
net eco_mark0_any5_low
cell eco_mark0_or5_low OR4x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][0]$_DFF_P_ A=eco_mark0_differ5_0 B=eco_mark0_differ5_1 C=eco_mark0_differ5_2 D=eco_mark0_differ5_3 Y=eco_mark0_any5_low
net eco_mark0_any5_high
cell eco_mark0_or5_high OR4x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[5][4]$_DFF_P_ A=eco_mark0_differ5_4 B=eco_mark0_differ5_5 C=eco_mark0_differ5_6 D=eco_mark0_differ5_7 Y=eco_mark0_any5_high
net eco_mark0_differ6_0
net eco_mark0_differ6_1
net eco_mark0_differ6_2
net eco_mark0_differ6_3
net eco_mark0_differ6_4
net eco_mark0_differ6_5
net eco_mark0_differ6_6
net eco_mark0_differ6_7
cell eco_mark0_xor6_0 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][0]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][0]$_DFF_P_/QN B=eco_mark0_head_flow_0 Y=eco_mark0_differ6_0
cell eco_mark0_xor6_1 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][1]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][1]$_DFF_P_/QN B=eco_mark0_head_flow_1 Y=eco_mark0_differ6_1
cell eco_mark0_xor6_2 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][2]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][2]$_DFF_P_/QN B=eco_mark0_head_flow_2 Y=eco_mark0_differ6_2
cell eco_mark0_xor6_3 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][3]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][3]$_DFF_P_/QN B=eco_mark0_head_flow_3 Y=eco_mark0_differ6_3
cell eco_mark0_xor6_4 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][4]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][4]$_DFF_P_/QN B=eco_mark0_head_flow_4 Y=eco_mark0_differ6_4
cell eco_mark0_xor6_5 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][5]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][5]$_DFF_P_/QN B=eco_mark0_head_flow_5 Y=eco_mark0_differ6_5
cell eco_mark0_xor6_6 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][6]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][6]$_DFF_P_/QN B=eco_mark0_head_flow_6 Y=eco_mark0_differ6_6
cell eco_mark0_xor6_7 XOR2x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][7]$_DFF_P_ A=lane_slice[0].lane_unit.stage_flow[6][7]$_DFF_P_/QN B=eco_mark0_head_flow_7 Y=eco_mark0_differ6_7
net eco_mark0_any6_low
cell eco_mark0_or6_low OR4x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][0]$_DFF_P_ A=eco_mark0_differ6_0 B=eco_mark0_differ6_1 C=eco_mark0_differ6_2 D=eco_mark0_differ6_3 Y=eco_mark0_any6_low
net eco_mark0_any6_high
cell eco_mark0_or6_high OR4x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_flow[6][4]$_DFF_P_ A=eco_mark0_differ6_4 B=eco_mark0_differ6_5 C=eco_mark0_differ6_6 D=eco_mark0_differ6_7 Y=eco_mark0_any6_high

# stage 5 hit (valid, flows equal, and the grant's mark) or stage 6 hit (valid, marked, flows equal)
net eco_mark0_hit5
net eco_mark0_idle6
net eco_mark0_hit6
net eco_mark0_miss
net eco_mark0_miss_far
cell eco_mark0_nor_hit5 NOR3x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_valid[5]$_DFF_P_ A=eco_mark0_any5_low B=eco_mark0_any5_high C=lane_slice[0].lane_unit.stage_valid[5]$_DFF_P_/QN Y=eco_mark0_hit5
cell eco_mark0_or_idle6 OR2x2_ASAP7_75t_L near lane_slice[0].lane_unit.stage_valid[6]$_DFF_P_ A=lane_slice[0].lane_unit.stage_valid[6]$_DFF_P_/QN B=eco_mark0_mark6_n Y=eco_mark0_idle6
cell eco_mark0_nor_hit6 NOR3x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_valid[6]$_DFF_P_ A=eco_mark0_any6_low B=eco_mark0_any6_high C=eco_mark0_idle6 Y=eco_mark0_hit6
cell eco_mark0_aoi_miss AOI21x1_ASAP7_75t_L near lane_slice[0].lane_unit.stage_valid[5]$_DFF_P_ A1=eco_mark0_hit5 A2=eco_mark0_mark5 B=eco_mark0_hit6 Y=eco_mark0_miss
cell eco_mark0_miss_buffer BUFx2_ASAP7_75t_L near lane_slice[0].lane_unit.stage_valid[5]$_DFF_P_ A=eco_mark0_miss Y=eco_mark0_miss_far

# head loaded at the last edge: the head register's load enable, one cycle later, in the scan chain
# after the retransmit bit and on its clock leaf
net eco_mark0_fresh_n
cell lane_slice[0].lane_unit.lane_pop.head_fresh$_DFF_P_ SDFHx1_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_ CLK=lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/CLK D=_276757_/B SE=lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/SE SI=lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/QN QN=eco_mark0_fresh_n
connect lane_slice[0].lane_unit.lane_pop.head_segs[2]$_DFFE_PP_/SI eco_mark0_fresh_n

# the mark into the head's retransmit bit, for the merge and for the head register's hold
net eco_mark0_mark_n
net eco_mark0_retx_n
cell eco_mark0_or_mark OR2x2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_ A=eco_mark0_miss_far B=eco_mark0_fresh_n Y=eco_mark0_mark_n
cell eco_mark0_and_retx AND2x2_ASAP7_75t_L near lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_ A=lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/QN B=eco_mark0_mark_n Y=eco_mark0_retx_n
connect _276137_/A2 eco_mark0_retx_n
connect _276757_/A eco_mark0_retx_n

# lane 1

# head flow, buffered at the head for the run to the grant stages
net eco_mark1_head_flow_0
net eco_mark1_head_flow_1
net eco_mark1_head_flow_2
net eco_mark1_head_flow_3
net eco_mark1_head_flow_4
net eco_mark1_head_flow_5
net eco_mark1_head_flow_6
net eco_mark1_head_flow_7
cell eco_mark1_head_buffer_0 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[0]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[0]$_DFFE_PP_/QN Y=eco_mark1_head_flow_0
cell eco_mark1_head_buffer_1 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[1]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[1]$_DFFE_PP_/QN Y=eco_mark1_head_flow_1
cell eco_mark1_head_buffer_2 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[2]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[2]$_DFFE_PP_/QN Y=eco_mark1_head_flow_2
cell eco_mark1_head_buffer_3 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[3]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[3]$_DFFE_PP_/QN Y=eco_mark1_head_flow_3
cell eco_mark1_head_buffer_4 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[4]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[4]$_DFFE_PP_/QN Y=eco_mark1_head_flow_4
cell eco_mark1_head_buffer_5 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[5]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[5]$_DFFE_PP_/QN Y=eco_mark1_head_flow_5
cell eco_mark1_head_buffer_6 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[6]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[6]$_DFFE_PP_/QN Y=eco_mark1_head_flow_6
cell eco_mark1_head_buffer_7 BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_flow[7]$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_flow[7]$_DFFE_PP_/QN Y=eco_mark1_head_flow_7

# stage marks, buffered at the grant stage: the mark of stage 6 and the grant's own mark, ahead of stage 6
net eco_mark1_mark6_n
net eco_mark1_mark5
cell eco_mark1_mark6_buffer BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.stage_mark_retx$_SDFF_PP0_ A=lane_slice[1].lane_unit.stage_mark_retx$_SDFF_PP0_/QN Y=eco_mark1_mark6_n
cell eco_mark1_mark5_buffer BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.stage_mark_retx$_SDFF_PP0_ A=lane_slice[1].lane_unit.stage_mark_retx$_SDFF_PP0_/D Y=eco_mark1_mark5

# flow compares beside the stage registers
net eco_mark1_differ5_0
net eco_mark1_differ5_1
net eco_mark1_differ5_2
net eco_mark1_differ5_3
net eco_mark1_differ5_4
net eco_mark1_differ5_5
net eco_mark1_differ5_6
net eco_mark1_differ5_7
cell eco_mark1_xor5_0 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][0]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][0]$_DFF_P_/QN B=eco_mark1_head_flow_0 Y=eco_mark1_differ5_0
cell eco_mark1_xor5_1 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][1]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][1]$_DFF_P_/QN B=eco_mark1_head_flow_1 Y=eco_mark1_differ5_1
cell eco_mark1_xor5_2 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][2]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][2]$_DFF_P_/QN B=eco_mark1_head_flow_2 Y=eco_mark1_differ5_2
cell eco_mark1_xor5_3 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][3]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][3]$_DFF_P_/QN B=eco_mark1_head_flow_3 Y=eco_mark1_differ5_3
cell eco_mark1_xor5_4 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][4]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][4]$_DFF_P_/QN B=eco_mark1_head_flow_4 Y=eco_mark1_differ5_4
cell eco_mark1_xor5_5 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][5]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][5]$_DFF_P_/QN B=eco_mark1_head_flow_5 Y=eco_mark1_differ5_5
cell eco_mark1_xor5_6 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][6]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][6]$_DFF_P_/QN B=eco_mark1_head_flow_6 Y=eco_mark1_differ5_6
cell eco_mark1_xor5_7 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][7]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[5][7]$_DFF_P_/QN B=eco_mark1_head_flow_7 Y=eco_mark1_differ5_7
net eco_mark1_any5_low
cell eco_mark1_or5_low OR4x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][0]$_DFF_P_ A=eco_mark1_differ5_0 B=eco_mark1_differ5_1 C=eco_mark1_differ5_2 D=eco_mark1_differ5_3 Y=eco_mark1_any5_low
net eco_mark1_any5_high
cell eco_mark1_or5_high OR4x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[5][4]$_DFF_P_ A=eco_mark1_differ5_4 B=eco_mark1_differ5_5 C=eco_mark1_differ5_6 D=eco_mark1_differ5_7 Y=eco_mark1_any5_high
net eco_mark1_differ6_0
net eco_mark1_differ6_1
net eco_mark1_differ6_2
net eco_mark1_differ6_3
net eco_mark1_differ6_4
net eco_mark1_differ6_5
net eco_mark1_differ6_6
net eco_mark1_differ6_7
cell eco_mark1_xor6_0 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][0]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][0]$_DFF_P_/QN B=eco_mark1_head_flow_0 Y=eco_mark1_differ6_0
cell eco_mark1_xor6_1 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][1]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][1]$_DFF_P_/QN B=eco_mark1_head_flow_1 Y=eco_mark1_differ6_1
cell eco_mark1_xor6_2 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][2]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][2]$_DFF_P_/QN B=eco_mark1_head_flow_2 Y=eco_mark1_differ6_2
cell eco_mark1_xor6_3 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][3]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][3]$_DFF_P_/QN B=eco_mark1_head_flow_3 Y=eco_mark1_differ6_3
cell eco_mark1_xor6_4 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][4]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][4]$_DFF_P_/QN B=eco_mark1_head_flow_4 Y=eco_mark1_differ6_4
cell eco_mark1_xor6_5 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][5]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][5]$_DFF_P_/QN B=eco_mark1_head_flow_5 Y=eco_mark1_differ6_5
cell eco_mark1_xor6_6 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][6]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][6]$_DFF_P_/QN B=eco_mark1_head_flow_6 Y=eco_mark1_differ6_6
cell eco_mark1_xor6_7 XOR2x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][7]$_DFF_P_ A=lane_slice[1].lane_unit.stage_flow[6][7]$_DFF_P_/QN B=eco_mark1_head_flow_7 Y=eco_mark1_differ6_7
net eco_mark1_any6_low
cell eco_mark1_or6_low OR4x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][0]$_DFF_P_ A=eco_mark1_differ6_0 B=eco_mark1_differ6_1 C=eco_mark1_differ6_2 D=eco_mark1_differ6_3 Y=eco_mark1_any6_low
net eco_mark1_any6_high
cell eco_mark1_or6_high OR4x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_flow[6][4]$_DFF_P_ A=eco_mark1_differ6_4 B=eco_mark1_differ6_5 C=eco_mark1_differ6_6 D=eco_mark1_differ6_7 Y=eco_mark1_any6_high

# stage 5 hit (valid, flows equal, and the grant's mark) or stage 6 hit (valid, marked, flows equal)
net eco_mark1_hit5
net eco_mark1_idle6
net eco_mark1_hit6
net eco_mark1_miss
net eco_mark1_miss_far
cell eco_mark1_nor_hit5 NOR3x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_valid[5]$_DFF_P_ A=eco_mark1_any5_low B=eco_mark1_any5_high C=lane_slice[1].lane_unit.stage_valid[5]$_DFF_P_/QN Y=eco_mark1_hit5
cell eco_mark1_or_idle6 OR2x2_ASAP7_75t_L near lane_slice[1].lane_unit.stage_valid[6]$_DFF_P_ A=lane_slice[1].lane_unit.stage_valid[6]$_DFF_P_/QN B=eco_mark1_mark6_n Y=eco_mark1_idle6
cell eco_mark1_nor_hit6 NOR3x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_valid[6]$_DFF_P_ A=eco_mark1_any6_low B=eco_mark1_any6_high C=eco_mark1_idle6 Y=eco_mark1_hit6
cell eco_mark1_aoi_miss AOI21x1_ASAP7_75t_L near lane_slice[1].lane_unit.stage_valid[5]$_DFF_P_ A1=eco_mark1_hit5 A2=eco_mark1_mark5 B=eco_mark1_hit6 Y=eco_mark1_miss
cell eco_mark1_miss_buffer BUFx2_ASAP7_75t_L near lane_slice[1].lane_unit.stage_valid[5]$_DFF_P_ A=eco_mark1_miss Y=eco_mark1_miss_far

# head loaded at the last edge: the head register's load enable, one cycle later, in the scan chain
# after the retransmit bit and on its clock leaf
net eco_mark1_fresh_n
cell lane_slice[1].lane_unit.lane_pop.head_fresh$_DFF_P_ SDFHx1_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_ CLK=lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_/CLK D=_291313_/B SE=lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_/SE SI=lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_/QN QN=eco_mark1_fresh_n
connect lane_slice[1].lane_unit.ack_in.capture_now[9]$_DFF_P_/SI eco_mark1_fresh_n

# the mark into the head's retransmit bit, for the merge and for the head register's hold
net eco_mark1_mark_n
net eco_mark1_retx_n
cell eco_mark1_or_mark OR2x2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_ A=eco_mark1_miss_far B=eco_mark1_fresh_n Y=eco_mark1_mark_n
cell eco_mark1_and_retx AND2x2_ASAP7_75t_L near lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_ A=lane_slice[1].lane_unit.lane_pop.head_retx$_DFFE_PP_/QN B=eco_mark1_mark_n Y=eco_mark1_retx_n
connect _276138_/A1 eco_mark1_retx_n
connect _291313_/A eco_mark1_retx_n
