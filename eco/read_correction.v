module read_correction (psel, pwrite, paddr, pready_qn, cut_qn, wait_qn, pslverr_d, pslverr_next, prdata_d, stalls_qn, prdata_next);
  input psel;
  input pwrite;
  input [11:2] paddr;
  input pready_qn;
  input cut_qn;
  input [2:0] wait_qn;
  input pslverr_d;
  output pslverr_next;
  input [31:0] prdata_d;
  input [31:0] stalls_qn;
  output [31:0] prdata_next;

  // a read of 0x02C decoded in its setup phase
  NOR4xp25_ASAP7_75t_R low_a (.A(paddr[4]), .B(paddr[6]), .C(paddr[7]), .D(paddr[8]), .Y(address_low_a));
  NOR4xp25_ASAP7_75t_R low_b (.A(paddr[9]), .B(paddr[10]), .C(paddr[11]), .D(pwrite), .Y(address_low_b));
  AND4x1_ASAP7_75t_R high (.A(paddr[2]), .B(paddr[3]), .C(paddr[5]), .D(psel), .Y(address_high));
  AND4x1_ASAP7_75t_R idle_a (.A(pready_qn), .B(cut_qn), .C(wait_qn[0]), .D(wait_qn[1]), .Y(idle_a));
  AND3x1_ASAP7_75t_R idle_b (.A(address_low_a), .B(address_low_b), .C(wait_qn[2]), .Y(idle_b));
  AND3x1_ASAP7_75t_R read (.A(address_high), .B(idle_a), .C(idle_b), .Y(read_stalls));

  // the released logic answers such a read with pslverr, and with it only out of reset
  NAND2xp5_ASAP7_75t_R select (.A(read_stalls), .B(pslverr_d), .Y(select_n));
  INVx1_ASAP7_75t_R read_inverter (.A(read_stalls), .Y(read_stalls_n));
  AND2x2_ASAP7_75t_R error (.A(pslverr_d), .B(read_stalls_n), .Y(pslverr_next));

  // the released read data is 0 there, so the count is ORed in
  NOR2xp33_ASAP7_75t_R stall_bit_0 (.A(select_n), .B(stalls_qn[0]), .Y(stall_bit[0]));
  OR2x2_ASAP7_75t_R data_0 (.A(prdata_d[0]), .B(stall_bit[0]), .Y(prdata_next[0]));
  NOR2xp33_ASAP7_75t_R stall_bit_1 (.A(select_n), .B(stalls_qn[1]), .Y(stall_bit[1]));
  OR2x2_ASAP7_75t_R data_1 (.A(prdata_d[1]), .B(stall_bit[1]), .Y(prdata_next[1]));
  NOR2xp33_ASAP7_75t_R stall_bit_2 (.A(select_n), .B(stalls_qn[2]), .Y(stall_bit[2]));
  OR2x2_ASAP7_75t_R data_2 (.A(prdata_d[2]), .B(stall_bit[2]), .Y(prdata_next[2]));
  NOR2xp33_ASAP7_75t_R stall_bit_3 (.A(select_n), .B(stalls_qn[3]), .Y(stall_bit[3]));
  OR2x2_ASAP7_75t_R data_3 (.A(prdata_d[3]), .B(stall_bit[3]), .Y(prdata_next[3]));
  NOR2xp33_ASAP7_75t_R stall_bit_4 (.A(select_n), .B(stalls_qn[4]), .Y(stall_bit[4]));
  OR2x2_ASAP7_75t_R data_4 (.A(prdata_d[4]), .B(stall_bit[4]), .Y(prdata_next[4]));
  NOR2xp33_ASAP7_75t_R stall_bit_5 (.A(select_n), .B(stalls_qn[5]), .Y(stall_bit[5]));
  OR2x2_ASAP7_75t_R data_5 (.A(prdata_d[5]), .B(stall_bit[5]), .Y(prdata_next[5]));
  NOR2xp33_ASAP7_75t_R stall_bit_6 (.A(select_n), .B(stalls_qn[6]), .Y(stall_bit[6]));
  OR2x2_ASAP7_75t_R data_6 (.A(prdata_d[6]), .B(stall_bit[6]), .Y(prdata_next[6]));
  NOR2xp33_ASAP7_75t_R stall_bit_7 (.A(select_n), .B(stalls_qn[7]), .Y(stall_bit[7]));
  OR2x2_ASAP7_75t_R data_7 (.A(prdata_d[7]), .B(stall_bit[7]), .Y(prdata_next[7]));
  NOR2xp33_ASAP7_75t_R stall_bit_8 (.A(select_n), .B(stalls_qn[8]), .Y(stall_bit[8]));
  OR2x2_ASAP7_75t_R data_8 (.A(prdata_d[8]), .B(stall_bit[8]), .Y(prdata_next[8]));
  NOR2xp33_ASAP7_75t_R stall_bit_9 (.A(select_n), .B(stalls_qn[9]), .Y(stall_bit[9]));
  OR2x2_ASAP7_75t_R data_9 (.A(prdata_d[9]), .B(stall_bit[9]), .Y(prdata_next[9]));
  NOR2xp33_ASAP7_75t_R stall_bit_10 (.A(select_n), .B(stalls_qn[10]), .Y(stall_bit[10]));
  OR2x2_ASAP7_75t_R data_10 (.A(prdata_d[10]), .B(stall_bit[10]), .Y(prdata_next[10]));
  NOR2xp33_ASAP7_75t_R stall_bit_11 (.A(select_n), .B(stalls_qn[11]), .Y(stall_bit[11]));
  OR2x2_ASAP7_75t_R data_11 (.A(prdata_d[11]), .B(stall_bit[11]), .Y(prdata_next[11]));
  NOR2xp33_ASAP7_75t_R stall_bit_12 (.A(select_n), .B(stalls_qn[12]), .Y(stall_bit[12]));
  OR2x2_ASAP7_75t_R data_12 (.A(prdata_d[12]), .B(stall_bit[12]), .Y(prdata_next[12]));
  NOR2xp33_ASAP7_75t_R stall_bit_13 (.A(select_n), .B(stalls_qn[13]), .Y(stall_bit[13]));
  OR2x2_ASAP7_75t_R data_13 (.A(prdata_d[13]), .B(stall_bit[13]), .Y(prdata_next[13]));
  NOR2xp33_ASAP7_75t_R stall_bit_14 (.A(select_n), .B(stalls_qn[14]), .Y(stall_bit[14]));
  OR2x2_ASAP7_75t_R data_14 (.A(prdata_d[14]), .B(stall_bit[14]), .Y(prdata_next[14]));
  NOR2xp33_ASAP7_75t_R stall_bit_15 (.A(select_n), .B(stalls_qn[15]), .Y(stall_bit[15]));
  OR2x2_ASAP7_75t_R data_15 (.A(prdata_d[15]), .B(stall_bit[15]), .Y(prdata_next[15]));
  NOR2xp33_ASAP7_75t_R stall_bit_16 (.A(select_n), .B(stalls_qn[16]), .Y(stall_bit[16]));
  OR2x2_ASAP7_75t_R data_16 (.A(prdata_d[16]), .B(stall_bit[16]), .Y(prdata_next[16]));
  NOR2xp33_ASAP7_75t_R stall_bit_17 (.A(select_n), .B(stalls_qn[17]), .Y(stall_bit[17]));
  OR2x2_ASAP7_75t_R data_17 (.A(prdata_d[17]), .B(stall_bit[17]), .Y(prdata_next[17]));
  NOR2xp33_ASAP7_75t_R stall_bit_18 (.A(select_n), .B(stalls_qn[18]), .Y(stall_bit[18]));
  OR2x2_ASAP7_75t_R data_18 (.A(prdata_d[18]), .B(stall_bit[18]), .Y(prdata_next[18]));
  NOR2xp33_ASAP7_75t_R stall_bit_19 (.A(select_n), .B(stalls_qn[19]), .Y(stall_bit[19]));
  OR2x2_ASAP7_75t_R data_19 (.A(prdata_d[19]), .B(stall_bit[19]), .Y(prdata_next[19]));
  NOR2xp33_ASAP7_75t_R stall_bit_20 (.A(select_n), .B(stalls_qn[20]), .Y(stall_bit[20]));
  OR2x2_ASAP7_75t_R data_20 (.A(prdata_d[20]), .B(stall_bit[20]), .Y(prdata_next[20]));
  NOR2xp33_ASAP7_75t_R stall_bit_21 (.A(select_n), .B(stalls_qn[21]), .Y(stall_bit[21]));
  OR2x2_ASAP7_75t_R data_21 (.A(prdata_d[21]), .B(stall_bit[21]), .Y(prdata_next[21]));
  NOR2xp33_ASAP7_75t_R stall_bit_22 (.A(select_n), .B(stalls_qn[22]), .Y(stall_bit[22]));
  OR2x2_ASAP7_75t_R data_22 (.A(prdata_d[22]), .B(stall_bit[22]), .Y(prdata_next[22]));
  NOR2xp33_ASAP7_75t_R stall_bit_23 (.A(select_n), .B(stalls_qn[23]), .Y(stall_bit[23]));
  OR2x2_ASAP7_75t_R data_23 (.A(prdata_d[23]), .B(stall_bit[23]), .Y(prdata_next[23]));
  NOR2xp33_ASAP7_75t_R stall_bit_24 (.A(select_n), .B(stalls_qn[24]), .Y(stall_bit[24]));
  OR2x2_ASAP7_75t_R data_24 (.A(prdata_d[24]), .B(stall_bit[24]), .Y(prdata_next[24]));
  NOR2xp33_ASAP7_75t_R stall_bit_25 (.A(select_n), .B(stalls_qn[25]), .Y(stall_bit[25]));
  OR2x2_ASAP7_75t_R data_25 (.A(prdata_d[25]), .B(stall_bit[25]), .Y(prdata_next[25]));
  NOR2xp33_ASAP7_75t_R stall_bit_26 (.A(select_n), .B(stalls_qn[26]), .Y(stall_bit[26]));
  OR2x2_ASAP7_75t_R data_26 (.A(prdata_d[26]), .B(stall_bit[26]), .Y(prdata_next[26]));
  NOR2xp33_ASAP7_75t_R stall_bit_27 (.A(select_n), .B(stalls_qn[27]), .Y(stall_bit[27]));
  OR2x2_ASAP7_75t_R data_27 (.A(prdata_d[27]), .B(stall_bit[27]), .Y(prdata_next[27]));
  NOR2xp33_ASAP7_75t_R stall_bit_28 (.A(select_n), .B(stalls_qn[28]), .Y(stall_bit[28]));
  OR2x2_ASAP7_75t_R data_28 (.A(prdata_d[28]), .B(stall_bit[28]), .Y(prdata_next[28]));
  NOR2xp33_ASAP7_75t_R stall_bit_29 (.A(select_n), .B(stalls_qn[29]), .Y(stall_bit[29]));
  OR2x2_ASAP7_75t_R data_29 (.A(prdata_d[29]), .B(stall_bit[29]), .Y(prdata_next[29]));
  NOR2xp33_ASAP7_75t_R stall_bit_30 (.A(select_n), .B(stalls_qn[30]), .Y(stall_bit[30]));
  OR2x2_ASAP7_75t_R data_30 (.A(prdata_d[30]), .B(stall_bit[30]), .Y(prdata_next[30]));
  NOR2xp33_ASAP7_75t_R stall_bit_31 (.A(select_n), .B(stalls_qn[31]), .Y(stall_bit[31]));
  OR2x2_ASAP7_75t_R data_31 (.A(prdata_d[31]), .B(stall_bit[31]), .Y(prdata_next[31]));
endmodule
