# TESTBENCH
TB_CASES := tests/cases

.PHONY: cases cases-check bench

# Expected output comes from the reference model, model/ric_model.py
cases:
	python3 tests/gen_cases.py --out $(TB_CASES)

cases-check:
	rm -rf $(BUILD)/tb/cases-check
	python3 tests/gen_cases.py --out $(BUILD)/tb/cases-check
	diff -r -q $(TB_CASES) $(BUILD)/tb/cases-check

# Builds the bench as sign-off does (verilator --binary --timing) and runs every
# run of design.json; RUNS=workload,gaps picks some
bench:
	python3 tb/bench.py $(if $(RUNS),--only $(RUNS))

# WHITE-BOX CHECKS
# Assertions bound inside ric_top, built apart from the sign-off bench, which must not
# look inside dut. The second target applies sign-off survivors 97 and 100 to a copy of
# the RTL and fails unless the assertions stop every run of each.
WHITE_BOX := $(BUILD)/white_box

.PHONY: white-box-check white-box-mutants

white-box-check:
	python3 -B tb/white_box/white_box.py --build $(WHITE_BOX)

white-box-mutants:
	python3 -B tb/white_box/white_box.py --build $(WHITE_BOX) --mutants 97,100
