# elster-eco change list 1
# design gcd round 1
# change 1 kind=vt_swap purpose=setup target={resp_msg[14]} depends= area_um2=0
replace_cell {_532_} HAxp5_ASAP7_75t_SL
# change 2 kind=vt_swap purpose=setup target={resp_msg[12]} depends= area_um2=0
replace_cell {_309_} INVxp67_ASAP7_75t_R
# change 3 kind=resize purpose=setup target={resp_msg[13]} depends= area_um2=0.01458
replace_cell {_312_} AND3x2_ASAP7_75t_SL
