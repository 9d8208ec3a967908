flow/selftest/selftest_top.sv
