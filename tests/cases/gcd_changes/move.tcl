# elster-eco change list 1
# design gcd round 1
# change 1 kind=resize purpose=setup target={hold199/Y} depends= area_um2=0
place_inst -name {hold199} -origin {3.564 1.620} -orientation MX -status PLACED
# change 2 kind=delay purpose=hold target={input24/A} depends=1 area_um2=0.0729
make_instance {eco_r1_c2} BUFx2_ASAP7_75t_R
place_inst -name {eco_r1_c2} -origin {3.240 1.620} -orientation MX -status PLACED
