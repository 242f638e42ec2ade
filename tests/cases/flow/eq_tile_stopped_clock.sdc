# expect: check_setup is not clean
# a case analysis that stops the clock of the first bus stage, which leaves its registers untimed
source constraints/eq_tile/func.sdc
set_case_analysis 0 [get_pins u_bus/u_first_gate/u_icg/GCLK]
