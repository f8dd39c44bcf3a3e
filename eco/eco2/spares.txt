# ==========================================================================
# spares.txt : release 1.4 change as gates of the spare cell mix
# ==========================================================================

# Read by scripts/spare_taps.py, which finds the logic taps by function,
# and by flow/stages/spare_patch.tcl, which maps each group onto free
# spares of one cluster and connects them.
#
#   tap   NAME port  PORT                     net behind the port's input buffer
#   tap   NAME pin   INSTANCE PIN             net on a register pin
#   tap   NAME reset INSTANCE high|low        reset tree net of that polarity
#   tap   NAME clock INSTANCE                 leaf clock net below a clock gate
#   tap   NAME scan_enable                    scan enable net of a register
#   tap   NAME logic INSTANCE PIN EXPRESSION  net in that pin's cone with the
#                                             function EXPRESSION of cmd_data
#   gate  GROUP NAME KIND PIN=SIGNAL ...      spare gate; its output is NAME
#   flop  GROUP NAME CLK=.. D=.. SE=..        spare flop, stitched into the
#                                             scan chain of its clock's leaf
#   move  TAP SIGNAL [on CELL]                the tap's loads, scan inputs
#                                             aside, move to SIGNAL; with
#                                             on, only the load on CELL, an
#                                             instance or driver:TAP
#
# A signal is a tap or the output of a gate or flop. Bits of cmd_data in
# an expression are d[i]; select, index and value are its fields.

# --------------------------------------------------------------------------
# Ingress: select 3 at index 0 with value 0 or 1 is legal
# --------------------------------------------------------------------------

# The error flag is k0 AND (not legal OR k1) OR a zero count, in one
# gate whose first input is the kind's bit 126 straight from its port.
# That input has time to spare, so the change gates it there with "not a
# legal select 3 packet, or k1", and the legal decode itself is left as
# it is. The packet flag gets the legal select 3 packets in an OAI at
# its register; the close-all flag needs none, since select 3 never
# closes. The value's upper bits arrive last and enter the last gate.
tap  packet_flag       pin   u_cmd_ingress.head_packet$_DFF_P_ D
tap  error_flag        pin   u_cmd_ingress.head_error$_DFF_P_ D
tap  kind_low          port  cmd_data[126]
tap  kind_low_n        logic u_cmd_ingress.head_packet$_DFF_P_ D "not d[126]"
tap  kind_high         port  cmd_data[127]
tap  index_high_select logic u_cmd_ingress.head_packet$_DFF_P_ D "(index >> 3) != 0 or (select >> 2) != 0"
tap  value_high        logic u_cmd_ingress.head_packet$_DFF_P_ D "(value >> 2) != 0"
tap  select_1          port  cmd_data[124]
tap  select_0          port  cmd_data[123]
tap  index_2           port  cmd_data[119]
tap  index_1           port  cmd_data[118]
tap  index_0           port  cmd_data[117]
tap  value_1           port  cmd_data[1]

gate ingress early_terms    or3   A=index_high_select B=kind_high C=value_1
gate ingress index_low_zero nor3  A=index_0 B=index_1 C=index_2
gate ingress port_not_3     nand2 A=select_1 B=select_0
gate ingress early_clear    nor2  A=early_terms B=port_not_3
gate ingress other_terms    nand2 A=early_clear B=index_low_zero
gate ingress kind_low_new   ao22  A1=kind_low A2=value_high B1=kind_low B2=other_terms
gate ingress packet_n       inv   A=packet_flag
gate ingress packet_new     oai21 A1=kind_low_n A2=kind_low_new B=packet_n
move kind_low kind_low_new on driver:error_flag
move packet_flag packet_new on u_cmd_ingress.head_packet$_DFF_P_

# --------------------------------------------------------------------------
# Cache chain enable register and the chain rule
# --------------------------------------------------------------------------

# The register is clocked by the configuration gate, which opens on
# every packet in the decision cycle and in reset, like the other
# configuration registers. The flop keeps the enable; its QN is the
# enable inverted.
tap  select_2_n   pin   u_die_decoder.dec_data[125]$_DFF_P_ QN
tap  select_1_n   pin   u_die_decoder.dec_data[124]$_DFF_P_ QN
tap  select_0_n   pin   u_die_decoder.dec_data[123]$_DFF_P_ QN
tap  value_0_n    pin   u_die_decoder.dec_data[0]$_DFF_P_ QN
tap  cache_n      pin   u_die_decoder.dec_cache$_DFF_P_ QN
tap  core_reset_n reset u_core_reset.stage2$_DFF_PN0_ high
tap  config_clock clock u_config_regs.u_config_gate.u_icg
tap  scan_enable  scan_enable

gate chain select_1_0     nor2  A=select_1_n B=select_0_n
gate chain select_3       and2  A=select_2_n B=select_1_0
gate chain select_not_3   nand2 A=select_2_n B=select_1_0
gate chain value_0        inv   A=value_0_n
gate chain enable         inv   A=enable_n
gate chain next_n         aoi22 A1=select_3 A2=value_0 B1=select_not_3 B2=enable
gate chain next           nand2 A=core_reset_n B=next_n
flop chain enable_n       CLK=config_clock D=next SE=scan_enable
gate chain cache_chain_n  or2   A=cache_n B=enable_n
move cache_n cache_chain_n
