# elster-eco change list 1
# design gcd round 1
# change 1 kind=vt_swap purpose=setup target={resp_msg[14]} depends= area_um2=0
replace_cell {_532_} HAxp5_ASAP7_75t_SL
# change 2 kind=vt_swap purpose=hold target={dpath.b_reg.out\[10\]$_DFFE_PP_/D} depends= area_um2=0
replace_cell {_299_} INVx1_ASAP7_75t_SL
# change 3 kind=resize purpose=setup target={resp_msg[13]} depends=2 area_um2=0.01458
replace_cell {_312_} AND3x2_ASAP7_75t_SL
# change 4 kind=vt_swap purpose=setup target={resp_msg[13]} depends=3 area_um2=0
replace_cell {_537_} HAxp5_ASAP7_75t_SL
# change 5 kind=vt_swap purpose=setup depends=3 area_um2=0
replace_cell {_336_} INVx1_ASAP7_75t_L
# change 6 kind=vt_swap purpose=setup target={dpath.b_reg.out\[11\]$_DFFE_PP_/D} depends= area_um2=0
replace_cell {dpath.b_reg.out\[11\]$_DFFE_PP_} DFFHQx4_ASAP7_75t_SL
# change 7 kind=vt_swap purpose=setup target={resp_msg[10]} depends=1 area_um2=0
replace_cell {_534_} HAxp5_ASAP7_75t_SL
# change 8 kind=vt_swap purpose=hold target={dpath.b_reg.out\[1\]$_DFFE_PP_/D} depends= area_um2=0
replace_cell {_309_} INVx1_ASAP7_75t_L
