`verilator_config
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_R.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/gpf_bank.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/gpf_bank.sv" -match "*'test_mode'*"
