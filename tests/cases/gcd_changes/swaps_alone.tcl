# elster-eco change list 1
# design gcd round 1
# change 1 kind=vt_swap purpose=setup target={resp_msg[14]} depends= area_um2=0
replace_cell {_532_} HAxp5_ASAP7_75t_SL
# change 2 kind=resize purpose=setup target={resp_msg[13]} depends= area_um2=0.01458
replace_cell {_312_} AND3x2_ASAP7_75t_SL
# change 3 kind=vt_swap purpose=setup target={resp_msg[13]} depends=2 area_um2=0
replace_cell {_537_} HAxp5_ASAP7_75t_SL
# change 4 kind=vt_swap purpose=hold target={dpath.b_reg.out\[10\]$_DFFE_PP_/D} depends= area_um2=0
replace_cell {_299_} INVx1_ASAP7_75t_SL
# change 5 kind=delay purpose=hold target={dpath.b_reg.out\[10\]$_DFFE_PP_/D} depends=4 area_um2=0.1458
odb::dbNet_create [ord::get_db_block] {eco_r1_n1}
odb::dbNet_create [ord::get_db_block] {eco_r1_n2}
make_instance {eco_r1_c1} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c1} -origin {3.024 4.320} -orientation R0 -status PLACED
make_instance {eco_r1_c2} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c2} -origin {3.294 4.320} -orientation R0 -status PLACED
disconnect_pin {_122_} {dpath.b_reg.out\[10\]$_DFFE_PP_/D}
connect_pin {_122_} {eco_r1_c1/A}
connect_pin {eco_r1_n1} {eco_r1_c1/Y}
connect_pin {eco_r1_n1} {eco_r1_c2/A}
connect_pin {eco_r1_n2} {eco_r1_c2/Y}
connect_pin {eco_r1_n2} {dpath.b_reg.out\[10\]$_DFFE_PP_/D}
# change 6 kind=vt_swap purpose=setup target={resp_msg[10]} depends=1 area_um2=0
replace_cell {_534_} HAxp5_ASAP7_75t_SL
# change 7 kind=vt_swap purpose=hold target={dpath.b_reg.out\[1\]$_DFFE_PP_/D} depends= area_um2=0
replace_cell {_309_} INVx1_ASAP7_75t_SL
# change 8 kind=delay purpose=hold target={dpath.b_reg.out\[3\]$_DFFE_PP_/D} depends=1 area_um2=0.0729
odb::dbNet_create [ord::get_db_block] {eco_r1_n3}
make_instance {eco_r1_c3} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c3} -origin {7.614 2.700} -orientation MX -status PLACED
disconnect_pin {_097_} {dpath.b_reg.out\[3\]$_DFFE_PP_/D}
connect_pin {_097_} {eco_r1_c3/A}
connect_pin {eco_r1_n3} {eco_r1_c3/Y}
connect_pin {eco_r1_n3} {dpath.b_reg.out\[3\]$_DFFE_PP_/D}
# change 9 kind=vt_swap purpose=setup target={resp_msg[11]} depends=4 area_um2=0
replace_cell {_508_} INVx1_ASAP7_75t_SL
# change 10 kind=vt_swap purpose=setup target={resp_msg[13]} depends=3 area_um2=0
replace_cell {_336_} INVx1_ASAP7_75t_SL
# change 11 kind=vt_swap purpose=setup target={resp_msg[12]} depends=6,7 area_um2=0
replace_cell {_322_} INVx1_ASAP7_75t_SL
