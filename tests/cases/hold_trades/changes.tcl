# elster-eco change list 1
# design trades round 2
# change 1 kind=vt_swap purpose=setup target={u_sched.cnt\[2\]$_DFFE_PP_/D} depends= area_um2=0 round=1
replace_cell {_207_} NOR2xp33_ASAP7_75t_SL
# change 2 kind=vt_swap purpose=setup target={u_wdata.q\[3\]$_DFF_P_/D} depends= area_um2=0 round=1
replace_cell {_211_} INVx1_ASAP7_75t_SL
# change 3 kind=buffer purpose=setup target={u_core.busy$_DFF_P_/D} depends= area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n1}
make_instance {eco_r1_c1} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c1} -origin {12.420 8.640} -orientation R0 -status PLACED
disconnect_pin {n120} {_214_/A}
connect_pin {n120} {eco_r1_c1/A}
connect_pin {eco_r1_n1} {eco_r1_c1/Y}
connect_pin {eco_r1_n1} {_214_/A}
# change 4 kind=delay purpose=hold target={u_sync.ff1\[0\]$_DFF_PN0_/D} depends= area_um2=0.17496 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n2}
odb::dbNet_create [ord::get_db_block] {eco_r1_n3}
make_instance {eco_r1_c2} BUFx3_ASAP7_75t_SL
place_inst -name {eco_r1_c2} -origin {38.448 85.320} -orientation MX -status PLACED
make_instance {eco_r1_c3} BUFx3_ASAP7_75t_SL
place_inst -name {eco_r1_c3} -origin {38.772 85.320} -orientation MX -status PLACED
disconnect_pin {n101} {u_sync.ff1\[0\]$_DFF_PN0_/D}
connect_pin {n101} {eco_r1_c2/A}
connect_pin {eco_r1_n2} {eco_r1_c2/Y}
connect_pin {eco_r1_n2} {eco_r1_c3/A}
connect_pin {eco_r1_n3} {eco_r1_c3/Y}
connect_pin {eco_r1_n3} {u_sync.ff1\[0\]$_DFF_PN0_/D}
# change 5 kind=vt_swap purpose=hold target={u_wdata.q\[1\]$_DFF_P_/D} depends= area_um2=0 round=1
replace_cell {_201_} NAND2xp5_ASAP7_75t_R
# change 6 kind=vt_swap purpose=hold target={u_wdata.q\[2\]$_DFF_P_/D} depends= area_um2=0 round=1
replace_cell {_202_} AND2x2_ASAP7_75t_SL
# change 7 kind=resize purpose=hold target={g_sram\[3\].u_macro/wd_in[22]} depends= area_um2=-0.02916 round=1
replace_cell {_203_} BUFx2_ASAP7_75t_L
# change 8 kind=delay purpose=hold target={g_sram\[3\].u_macro/wd_in[22]} depends=7 area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n4}
make_instance {eco_r1_c4} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r1_c4} -origin {26.460 136.080} -orientation R0 -status PLACED
disconnect_pin {g_sram\[3\].write_data\[22\]} {g_sram\[3\].u_macro/wd_in[22]}
connect_pin {g_sram\[3\].write_data\[22\]} {eco_r1_c4/A}
connect_pin {eco_r1_n4} {eco_r1_c4/Y}
connect_pin {eco_r1_n4} {g_sram\[3\].u_macro/wd_in[22]}
# change 9 kind=delay purpose=hold target={u_ecc.syn\[4\]$_DFF_P_/D} depends= area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n5}
make_instance {eco_r1_c5} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r1_c5} -origin {60.156 44.280} -orientation R0 -status PLACED
disconnect_pin {n140} {u_ecc.syn\[4\]$_DFF_P_/D}
connect_pin {n140} {eco_r1_c5/A}
connect_pin {eco_r1_n5} {eco_r1_c5/Y}
connect_pin {eco_r1_n5} {u_ecc.syn\[4\]$_DFF_P_/D}
# change 10 kind=vt_swap purpose=hold target={u_ecc.syn\[5\]$_DFF_P_/D} depends= area_um2=0 round=1
replace_cell {_205_} XOR2xp5_ASAP7_75t_L
# change 11 kind=delay purpose=hold target={u_phy.rd\[0\]$_DFF_P_/D} depends= area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n6}
make_instance {eco_r1_c6} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r1_c6} -origin {90.396 15.120} -orientation R0 -status PLACED
disconnect_pin {n150} {u_phy.rd\[0\]$_DFF_P_/D}
connect_pin {n150} {eco_r1_c6/A}
connect_pin {eco_r1_n6} {eco_r1_c6/Y}
connect_pin {eco_r1_n6} {u_phy.rd\[0\]$_DFF_P_/D}
# change 12 kind=delay purpose=hold target={u_phy.rd\[1\]$_DFF_P_/D} depends= area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n7}
make_instance {eco_r1_c7} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r1_c7} -origin {91.368 15.660} -orientation MX -status PLACED
disconnect_pin {n151} {u_phy.rd\[1\]$_DFF_P_/D}
connect_pin {n151} {eco_r1_c7/A}
connect_pin {eco_r1_n7} {eco_r1_c7/Y}
connect_pin {eco_r1_n7} {u_phy.rd\[1\]$_DFF_P_/D}
# change 13 kind=delay purpose=hold target={u_phy.rd\[2\]$_DFF_P_/D} depends= area_um2=0.0729 round=1
odb::dbNet_create [ord::get_db_block] {eco_r1_n8}
make_instance {eco_r1_c8} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r1_c8} -origin {92.340 15.120} -orientation R0 -status PLACED
disconnect_pin {n152} {u_phy.rd\[2\]$_DFF_P_/D}
connect_pin {n152} {eco_r1_c8/A}
connect_pin {eco_r1_n8} {eco_r1_c8/Y}
connect_pin {eco_r1_n8} {u_phy.rd\[2\]$_DFF_P_/D}
# change 14 kind=vt_swap purpose=hold target={u_wdata.q\[3\]$_DFF_P_/D} depends= area_um2=0 round=1
replace_cell {_211_} INVx1_ASAP7_75t_L
# change 15 kind=resize purpose=hold target={u_wdata.q\[3\]$_DFF_P_/D} depends= area_um2=0.01458 round=1
replace_cell {_212_} BUFx4_ASAP7_75t_L
# change 16 kind=delay purpose=hold target={u_core.busy$_DFF_P_/D} depends= area_um2=0.0729 round=2
odb::dbNet_create [ord::get_db_block] {eco_r2_n1}
make_instance {eco_r2_c1} BUFx2_ASAP7_75t_SL
place_inst -name {eco_r2_c1} -origin {11.016 8.640} -orientation MX -status PLACED
disconnect_pin {n160} {u_core.busy$_DFF_P_/D}
connect_pin {n160} {eco_r2_c1/A}
connect_pin {eco_r2_n1} {eco_r2_c1/Y}
connect_pin {eco_r2_n1} {u_core.busy$_DFF_P_/D}
# change 17 kind=resize purpose=setup target={u_core.busy$_DFF_P_/D} depends=3 area_um2=0.02916 round=2
replace_cell {eco_r1_c1} BUFx4_ASAP7_75t_R
