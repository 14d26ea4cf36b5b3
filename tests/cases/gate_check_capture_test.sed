# the second capture gate ignores the test enable
/u_cg_capture_b (/,/);/s/\.test_en(test_en)/.test_en(1'b0)/
