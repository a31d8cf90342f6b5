# elster-eco change list 1
# design gcd round 1
# change 1 kind=pin_swap purpose=setup target={_317_/Y} depends= area_um2=0
disconnect_pin {_065_} {_317_/A}
disconnect_pin {_046_} {_317_/B}
connect_pin {_046_} {_317_/A}
connect_pin {_065_} {_317_/B}
# change 2 kind=pin_swap purpose=setup target={_301_/Y} depends= area_um2=0
disconnect_pin {_123_} {_301_/A}
disconnect_pin {_124_} {_301_/B}
connect_pin {_124_} {_301_/A}
connect_pin {_123_} {_301_/B}
# change 3 kind=pin_swap purpose=hold target={_333_/Y} depends= area_um2=0
disconnect_pin {_041_} {_333_/B}
disconnect_pin {_068_} {_333_/C}
connect_pin {_068_} {_333_/B}
connect_pin {_041_} {_333_/C}
