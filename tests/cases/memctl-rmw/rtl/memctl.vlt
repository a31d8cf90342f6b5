../../memctl/rtl/memctl.vlt