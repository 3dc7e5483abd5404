# correction port, then what it joins in the database
psel port apb_psel
pwrite port apb_pwrite
paddr[2] port apb_paddr[2]
paddr[3] port apb_paddr[3]
paddr[4] port apb_paddr[4]
paddr[5] port apb_paddr[5]
paddr[6] port apb_paddr[6]
paddr[7] port apb_paddr[7]
paddr[8] port apb_paddr[8]
paddr[9] port apb_paddr[9]
paddr[10] port apb_paddr[10]
paddr[11] port apb_paddr[11]
pready_qn qn u_apb.pready_q
cut_qn qn u_apb.cut_q
wait_qn[0] qn u_apb.wait_q[0]
wait_qn[1] qn u_apb.wait_q[1]
wait_qn[2] qn u_apb.wait_q[2]
pslverr_d d u_apb.pslverr_q
pslverr_next to_d u_apb.pslverr_q
prdata_d[0] d u_apb.prdata_q[0]
stalls_qn[0] new_qn u_apb.perf_stalls_q[0]
prdata_next[0] to_d u_apb.prdata_q[0]
prdata_d[1] d u_apb.prdata_q[1]
stalls_qn[1] new_qn u_apb.perf_stalls_q[1]
prdata_next[1] to_d u_apb.prdata_q[1]
prdata_d[2] d u_apb.prdata_q[2]
stalls_qn[2] new_qn u_apb.perf_stalls_q[2]
prdata_next[2] to_d u_apb.prdata_q[2]
prdata_d[3] d u_apb.prdata_q[3]
stalls_qn[3] new_qn u_apb.perf_stalls_q[3]
prdata_next[3] to_d u_apb.prdata_q[3]
prdata_d[4] d u_apb.prdata_q[4]
stalls_qn[4] new_qn u_apb.perf_stalls_q[4]
prdata_next[4] to_d u_apb.prdata_q[4]
prdata_d[5] d u_apb.prdata_q[5]
stalls_qn[5] new_qn u_apb.perf_stalls_q[5]
prdata_next[5] to_d u_apb.prdata_q[5]
prdata_d[6] d u_apb.prdata_q[6]
stalls_qn[6] new_qn u_apb.perf_stalls_q[6]
prdata_next[6] to_d u_apb.prdata_q[6]
prdata_d[7] d u_apb.prdata_q[7]
stalls_qn[7] new_qn u_apb.perf_stalls_q[7]
prdata_next[7] to_d u_apb.prdata_q[7]
prdata_d[8] d u_apb.prdata_q[8]
stalls_qn[8] new_qn u_apb.perf_stalls_q[8]
prdata_next[8] to_d u_apb.prdata_q[8]
prdata_d[9] d u_apb.prdata_q[9]
stalls_qn[9] new_qn u_apb.perf_stalls_q[9]
prdata_next[9] to_d u_apb.prdata_q[9]
prdata_d[10] d u_apb.prdata_q[10]
stalls_qn[10] new_qn u_apb.perf_stalls_q[10]
prdata_next[10] to_d u_apb.prdata_q[10]
prdata_d[11] d u_apb.prdata_q[11]
stalls_qn[11] new_qn u_apb.perf_stalls_q[11]
prdata_next[11] to_d u_apb.prdata_q[11]
prdata_d[12] d u_apb.prdata_q[12]
stalls_qn[12] new_qn u_apb.perf_stalls_q[12]
prdata_next[12] to_d u_apb.prdata_q[12]
prdata_d[13] d u_apb.prdata_q[13]
stalls_qn[13] new_qn u_apb.perf_stalls_q[13]
prdata_next[13] to_d u_apb.prdata_q[13]
prdata_d[14] d u_apb.prdata_q[14]
stalls_qn[14] new_qn u_apb.perf_stalls_q[14]
prdata_next[14] to_d u_apb.prdata_q[14]
prdata_d[15] d u_apb.prdata_q[15]
stalls_qn[15] new_qn u_apb.perf_stalls_q[15]
prdata_next[15] to_d u_apb.prdata_q[15]
prdata_d[16] d u_apb.prdata_q[16]
stalls_qn[16] new_qn u_apb.perf_stalls_q[16]
prdata_next[16] to_d u_apb.prdata_q[16]
prdata_d[17] d u_apb.prdata_q[17]
stalls_qn[17] new_qn u_apb.perf_stalls_q[17]
prdata_next[17] to_d u_apb.prdata_q[17]
prdata_d[18] d u_apb.prdata_q[18]
stalls_qn[18] new_qn u_apb.perf_stalls_q[18]
prdata_next[18] to_d u_apb.prdata_q[18]
prdata_d[19] d u_apb.prdata_q[19]
stalls_qn[19] new_qn u_apb.perf_stalls_q[19]
prdata_next[19] to_d u_apb.prdata_q[19]
prdata_d[20] d u_apb.prdata_q[20]
stalls_qn[20] new_qn u_apb.perf_stalls_q[20]
prdata_next[20] to_d u_apb.prdata_q[20]
prdata_d[21] d u_apb.prdata_q[21]
stalls_qn[21] new_qn u_apb.perf_stalls_q[21]
prdata_next[21] to_d u_apb.prdata_q[21]
prdata_d[22] d u_apb.prdata_q[22]
stalls_qn[22] new_qn u_apb.perf_stalls_q[22]
prdata_next[22] to_d u_apb.prdata_q[22]
prdata_d[23] d u_apb.prdata_q[23]
stalls_qn[23] new_qn u_apb.perf_stalls_q[23]
prdata_next[23] to_d u_apb.prdata_q[23]
prdata_d[24] d u_apb.prdata_q[24]
stalls_qn[24] new_qn u_apb.perf_stalls_q[24]
prdata_next[24] to_d u_apb.prdata_q[24]
prdata_d[25] d u_apb.prdata_q[25]
stalls_qn[25] new_qn u_apb.perf_stalls_q[25]
prdata_next[25] to_d u_apb.prdata_q[25]
prdata_d[26] d u_apb.prdata_q[26]
stalls_qn[26] new_qn u_apb.perf_stalls_q[26]
prdata_next[26] to_d u_apb.prdata_q[26]
prdata_d[27] d u_apb.prdata_q[27]
stalls_qn[27] new_qn u_apb.perf_stalls_q[27]
prdata_next[27] to_d u_apb.prdata_q[27]
prdata_d[28] d u_apb.prdata_q[28]
stalls_qn[28] new_qn u_apb.perf_stalls_q[28]
prdata_next[28] to_d u_apb.prdata_q[28]
prdata_d[29] d u_apb.prdata_q[29]
stalls_qn[29] new_qn u_apb.perf_stalls_q[29]
prdata_next[29] to_d u_apb.prdata_q[29]
prdata_d[30] d u_apb.prdata_q[30]
stalls_qn[30] new_qn u_apb.perf_stalls_q[30]
prdata_next[30] to_d u_apb.prdata_q[30]
prdata_d[31] d u_apb.prdata_q[31]
stalls_qn[31] new_qn u_apb.perf_stalls_q[31]
prdata_next[31] to_d u_apb.prdata_q[31]
