# TRIG_EN on the routed top

# Register select for offset 0x01C
# The offset decode reuses the base's terms for bits 11:8 and 3:0 (_06007_) and for bits
# 7:4 (_06011_), and the register loads in the decode state like the other selects.
eco_net eco_sel_trig_d
eco_net eco_sel_trig_n
eco_net eco_sel_trig
eco_net eco_sel_trig_n_read
eco_cell {u_regs.selected[18]$_DFFE_PP_} SDFHx1_ASAP7_75t_R {{u_regs.selected[6]$_DFFE_PP_}}
eco_pin {u_regs.selected[18]$_DFFE_PP_} CLK clknet_0__04671_
eco_pin {u_regs.selected[18]$_DFFE_PP_} D eco_sel_trig_d
eco_pin {u_regs.selected[18]$_DFFE_PP_} QN eco_sel_trig_n
eco_pin {u_regs.selected[18]$_DFFE_PP_} SE net13610
eco_cell eco_sel_trig_inv INVx1_ASAP7_75t_R {{u_regs.selected[6]$_DFFE_PP_}}
eco_pin eco_sel_trig_inv A eco_sel_trig_n
eco_pin eco_sel_trig_inv Y eco_sel_trig
eco_cell eco_sel_trig_next AO32x1_ASAP7_75t_R {{u_regs.selected[6]$_DFFE_PP_}}
eco_pin eco_sel_trig_next A1 _05996_
eco_pin eco_sel_trig_next A2 _06011_
eco_pin eco_sel_trig_next A3 _06007_
eco_pin eco_sel_trig_next B1 _05548_
eco_pin eco_sel_trig_next B2 eco_sel_trig
eco_pin eco_sel_trig_next Y eco_sel_trig_d

# Accept the offset
# The refusal of an unlisted offset is cut for 0x01C alone.
eco_net eco_not_trig_offset
eco_net eco_refuse
eco_cell eco_refuse_offset NAND2x1_ASAP7_75t_R {_20072_}
eco_pin eco_refuse_offset A _06007_
eco_pin eco_refuse_offset B _06011_
eco_pin eco_refuse_offset Y eco_not_trig_offset
eco_cell eco_refuse_keep AND2x2_ASAP7_75t_R {_20072_}
eco_pin eco_refuse_keep A _12300_
eco_pin eco_refuse_keep B eco_not_trig_offset
eco_pin eco_refuse_keep Y eco_refuse
eco_pin _20072_ A1 eco_refuse

# Load and hold terms of the enable register
# It sits in the settings group, set on reset and loaded by an accepted write to 0x01C.
eco_net eco_trig_hold
eco_net eco_trig_load
eco_cell eco_trig_hold_term OA21x2_ASAP7_75t_R {{u_regs.channel_enable[4]$_SDFFE_PP1P_}}
eco_pin eco_trig_hold_term A1 _05530_
eco_pin eco_trig_hold_term A2 eco_sel_trig_n
eco_pin eco_trig_hold_term B _06249_
eco_pin eco_trig_hold_term Y eco_trig_hold
eco_cell eco_trig_load_term AND3x2_ASAP7_75t_R {{u_regs.channel_enable[4]$_SDFFE_PP1P_}}
eco_pin eco_trig_load_term A _06249_
eco_pin eco_trig_load_term B _05529_
eco_pin eco_trig_load_term C eco_sel_trig
eco_pin eco_trig_load_term Y eco_trig_load

# Buffer the select towards the read data registers
eco_cell eco_sel_trig_read_buf BUFx4f_ASAP7_75t_R {_13569_ _13576_}
eco_pin eco_sel_trig_read_buf A eco_sel_trig_n
eco_pin eco_sel_trig_read_buf Y eco_sel_trig_n_read

# One enable bit for each channel
# Columns: bit, write data register output, read term (kind, base cell whose output takes
# the term, that output's net), and the trig_fail register with its data net.
set trig_bits {
  0  _00402_ and _13531_ _05660_ net16386
  1  _00403_ and _13539_ _05668_ _11935_
  2  _00404_ and _13555_ _05684_ net16387
  3  _00405_ and _13562_ _05691_ _11937_
  4  _00406_ id4 _13569_ - net17394
  5  _00407_ id5 _13576_ _05705_ net17401
  6  _00408_ and _13592_ _05721_ net17404
  7  _00409_ and _13599_ _05728_ net17402
  8  _00410_ and _13606_ _05735_ _11942_
  9  _00411_ and _13613_ _05742_ _11943_
  10 _00412_ and _13619_ _05748_ net17966
  11 _00413_ and _13622_ _05751_ net16388
  12 _00414_ and _13628_ _05757_ _11946_
  13 _00415_ and _13634_ _05763_ net17359
  14 _00416_ and _13643_ _05772_ net17360
  15 _00417_ and _13646_ _05775_ net17403
}

foreach {bit wdata_n kind term_cell term_net fail_d} $trig_bits {
  set enable "u_regs.trig_enable\[$bit\]\$_SDFFE_PP1P_"
  set neighbour "u_regs.channel_enable\[$bit\]\$_SDFFE_PP1P_"
  set fail "u_trigger.trig_fail\[$bit\]\$_SDFF_PP0_"

  # Add the register beside the same bit of CHAN_EN, on its clock leaf and scan enable
  eco_net eco_trig_enable_d_$bit
  eco_net eco_trig_enable_n_$bit
  eco_cell $enable SDFHx2_ASAP7_75t_R [list $neighbour]
  eco_pin $enable CLK [[[[$block findInst [db_name $neighbour]] findITerm CLK] getNet] getName]
  eco_pin $enable SE [[[[$block findInst [db_name $neighbour]] findITerm SE] getNet] getName]
  eco_pin $enable D eco_trig_enable_d_$bit
  eco_pin $enable QN eco_trig_enable_n_$bit
  eco_cell eco_trig_enable_next_$bit AOI22x1_ASAP7_75t_R [list $neighbour]
  eco_pin eco_trig_enable_next_$bit A1 eco_trig_hold
  eco_pin eco_trig_enable_next_$bit A2 eco_trig_enable_n_$bit
  eco_pin eco_trig_enable_next_$bit B1 $wdata_n
  eco_pin eco_trig_enable_next_$bit B2 eco_trig_load
  eco_pin eco_trig_enable_next_$bit Y eco_trig_enable_d_$bit

  # Mask the trigger register's data
  eco_net eco_trig_enable_$bit
  eco_net eco_trig_fail_d_$bit
  eco_cell eco_trig_enable_inv_$bit INVx2_ASAP7_75t_R [list $neighbour]
  eco_pin eco_trig_enable_inv_$bit A eco_trig_enable_n_$bit
  eco_pin eco_trig_enable_inv_$bit Y eco_trig_enable_$bit
  eco_cell eco_trig_fail_mask_$bit AND2x2_ASAP7_75t_R [list $fail]
  eco_pin eco_trig_fail_mask_$bit A $fail_d
  eco_pin eco_trig_fail_mask_$bit B eco_trig_enable_$bit
  eco_pin eco_trig_fail_mask_$bit Y eco_trig_fail_d_$bit
  eco_pin $fail D eco_trig_fail_d_$bit

  # Add the register to the read data
  # The base cell's output is the complement of this bit's register terms, so the new term
  # enters as one more factor. Bit 4 drops the ID term instead, and bit 5 takes it.
  set read_term eco_read_trig_$bit
  switch $kind {
    and {
      eco_net eco_read_base_$bit
      eco_pin $term_cell Y eco_read_base_$bit
      eco_cell $read_term OA21x2_ASAP7_75t_R [list $term_cell]
      eco_pin $read_term A1 eco_sel_trig_n_read
      eco_pin $read_term A2 eco_trig_enable_n_$bit
      eco_pin $read_term B eco_read_base_$bit
      eco_pin $read_term Y $term_net
    }
    id4 {
      eco_net eco_read_term_$bit
      eco_cell $read_term OR2x2_ASAP7_75t_R [list $term_cell]
      eco_pin $read_term A eco_sel_trig_n_read
      eco_pin $read_term B eco_trig_enable_n_$bit
      eco_pin $read_term Y eco_read_term_$bit
      eco_pin $term_cell E eco_read_term_$bit
    }
    id5 {
      eco_net eco_read_base_$bit
      eco_pin $term_cell Y eco_read_base_$bit
      eco_cell $read_term OA211x2_ASAP7_75t_R [list $term_cell]
      eco_pin $read_term A1 eco_sel_trig_n_read
      eco_pin $read_term A2 eco_trig_enable_n_$bit
      eco_pin $read_term B _00131_
      eco_pin $read_term C eco_read_base_$bit
      eco_pin $read_term Y $term_net
    }
  }
}

# Stitch the new registers into the chain ahead of CHAN_EN bit 4
# The chain ran from net13972 into that register's scan input. The select register, on the
# later decode clock, comes first, so that no link launches on the settings clock into it.
eco_pin {u_regs.selected[18]$_DFFE_PP_} SI net13972
set previous eco_sel_trig_n
foreach bit {4 5 6 7 14 15 12 13 11 10 9 8 0 1 2 3} {
  eco_pin "u_regs.trig_enable\[$bit\]\$_SDFFE_PP1P_" SI $previous
  set previous eco_trig_enable_n_$bit
}
eco_pin {u_regs.channel_enable[4]$_SDFFE_PP1P_} SI $previous
