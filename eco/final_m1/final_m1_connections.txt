# ----------------------------------------------------------------------
# final_m1_connections.txt
# IN_CTRL.adaptive of each input port on spare cells
# ----------------------------------------------------------------------

# Registers of each input port's register node in the final revision's
# netlist (address bits 0 to 3, write data bit 0, access request and write
# flag), the existing NAND of address bits 0 and 1, and the pins that take
# path_valid[2] into the group term: the result_group NOR2's, and in
# ports 1, 3, 4 and 6 an a221oi's, where synthesis repeated the term for
# bit 2 of the route target. The chain registers are named after the
# chain position that they drive, so ports 4 to 7 find their write flag
# under the output arbiter that follows them on the chain.
#
#      port  address          data             request                        write                                  decode     group_pin    term_pin
port   0     chain_addr[272]  chain_data[544]  gen_port[0].u_in_port.reg_req  gen_port[0].u_in_port.cc_out_write     _088527_   _079489_/A   -
port   1     chain_addr[208]  chain_data[416]  gen_port[1].u_in_port.reg_req  gen_port[1].u_in_port.cc_out_write     _092448_   _076632_/A   _116728_/A1
port   2     chain_addr[112]  chain_data[224]  gen_port[2].u_in_port.reg_req  gen_port[2].u_in_port.cc_out_write     _096950_   _077717_/A   -
port   3     chain_addr[48]   chain_data[96]   gen_port[3].u_in_port.reg_req  gen_port[3].u_in_port.cc_out_write     _100957_   _063952_/A   _114148_/A1
port   4     chain_addr[256]  chain_data[512]  gen_port[4].u_in_port.reg_req  gen_port[0].u_out_arbiter.cc_in_write  _104859_   _072975_/A   _112681_/A1
port   5     chain_addr[192]  chain_data[384]  gen_port[5].u_in_port.reg_req  gen_port[1].u_out_arbiter.cc_in_write  _108347_   _062202_/A   -
port   6     chain_addr[96]   chain_data[192]  gen_port[6].u_in_port.reg_req  gen_port[2].u_out_arbiter.cc_in_write  _093814_   _068447_/A   _111981_/A1
port   7     chain_addr[32]   chain_data[64]   gen_port[7].u_in_port.reg_req  gen_port[3].u_out_arbiter.cc_in_write  _101240_   _065754_/A   -

# Nets of each port. a2 and a3 are the Q nets of address bits 2 and 3,
# data0, request and write those of the other registers, address_01_n the
# decode NAND's output, path_valid the net that leaves the result_group
# NOR2's pin and read_in the net that leaves the data register's D pin.
# reset is the net of the request register's reset tree that has fewer
# than 8 loads and lies nearest to the flip-flop, since the request
# register's own reset net already drives 8 in some ports. Every other
# name is a new net, or a spare's scan output where that spare drives it.
#
# Pins moved to new nets before the cells are connected
#
#      pin         net
move   group_pin   group_pass
move   term_pin    group_term
move   data/D      read_out

# Cells of each port, each on a free spare of its master nearest the
# existing cells that it joins, or else nearest the spares already picked
# that it joins, in this order. A pin not listed keeps its spare tie.
# adaptive_n holds the complement of IN_CTRL.adaptive, because the spare
# flip-flops reset to 0. The group term is gated on its early input,
# path_valid[2], so the table field's late path keeps its gates.
#
#      label         master            pins
cell   decode_013    sg13g2_nor2_1     A=address_01_n B=a3 Y=decode_013
cell   decode_7      sg13g2_nand2_1    A=decode_013 B=a2 Y=decode_7_n
cell   write_req     sg13g2_nand2_1    A=request B=write Y=write_req_n
cell   write_7       sg13g2_nor2_1     A=decode_7_n B=write_req_n Y=write_7
cell   read_7        sg13g2_nor2_1     A=decode_7_n B=write Y=read_7
cell   read_req      sg13g2_nand2_1    A=read_7 B=request Y=read_req_n
cell   read_in       sg13g2_inv_1      A=read_in Y=read_in_n
cell   read_or       sg13g2_o21ai_1    A1=read_req_n A2=adaptive_n B1=read_in_n Y=read_out
cell   next          sg13g2_a21oi_1    A1=write_7 A2=data0 B1=keep_n Y=adaptive_next
cell   adaptive_n    sg13g2_sdfrbpq_1  D=adaptive_next RESET_B=reset Q=adaptive_n
cell   keep          sg13g2_nor2_1     A=write_7 B=adaptive_n Y=keep_n
cell   drive         sg13g2_buf_4      A=adaptive_n X=adaptive_far
cell   group_term    sg13g2_nor2_1     A=path_valid B=adaptive_far Y=group_term
cell   group_pass    sg13g2_inv_1      A=group_term Y=group_pass
