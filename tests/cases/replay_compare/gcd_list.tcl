# elster-eco change list 1
# design gcd round 1
# change 1 kind=vt_swap purpose=setup target={_357_/Y} depends= area_um2=0
replace_cell {_357_} AO21x1_ASAP7_75t_L
# change 2 kind=delay purpose=hold target={_357_/A1} depends= area_um2=0.0729
odb::dbNet_create [ord::get_db_block] {eco_r1_n2}
make_instance {eco_r1_c2} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c2} -origin {2.052 1.620} -orientation MX -status PLACED
disconnect_pin {net156} {_357_/A1}
connect_pin {net156} {eco_r1_c2/A}
connect_pin {eco_r1_n2} {eco_r1_c2/Y}
connect_pin {eco_r1_n2} {_357_/A1}
# change 3 kind=resize purpose=slew target={output53/Y} depends= area_um2=0.0146
replace_cell {output53} BUFx3_ASAP7_75t_L
# change 4 kind=vt_swap purpose=setup target={hold156/Y} depends= area_um2=0
replace_cell {hold156} BUFx2_ASAP7_75t_L
# change 5 kind=buffer purpose=slew target={net35} depends=3 area_um2=0.0729
odb::dbNet_create [ord::get_db_block] {eco_r1_n5}
make_instance {eco_r1_c5} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c5} -origin {2.106 0.540} -orientation R0 -status PLACED
disconnect_pin {net35} {hold156/A}
connect_pin {net35} {eco_r1_c5/A}
connect_pin {eco_r1_n5} {eco_r1_c5/Y}
connect_pin {eco_r1_n5} {hold156/A}
