# OWN CHECKS
# Checks that sign-off does not make. Each prints one PASS or FAIL line, and fails when it cannot run.
FINAL_DB ?= $(FLOW_DIR)/final/baqm.odb
FINAL_SPEF ?= $(FINAL_DIR)/baqm.spef
FLOORPLAN_REPORT ?= $(FLOW_DIR)/floorplan/report.txt
IR_DIR ?= build/signoff/full/ir
NETLIST ?=

.PHONY: xcheck ir-rows own-checks test-xcheck test-ir-rows test-own-checks

# The tools' own messages go to the log; a run that ends without a verdict line gets a FAIL line.
define verdict
status=$$?; grep -v '^\[' $(1); \
	grep -q '^$(2) \(PASS\|FAIL\)' $(1) || { echo "$(2) FAIL no verdict, see $(1)"; exit 1; }; exit $$status
endef

# Four-state simulation of the RTL, and of a netlist when NETLIST is given.
xcheck:
	checks/xcheck.sh
	$(if $(NETLIST),XCHECK_DIR=build/xcheck/netlist checks/xcheck.sh $(NETLIST))

ir-rows:
	@mkdir -p build/ir_rows
	openroad -python -no_splash -exit -threads 1 checks/ir_rows.py $(FINAL_DB) $(IR_DIR) > build/ir_rows/log.txt 2>&1; \
		$(call verdict,build/ir_rows/log.txt,IR-ROWS)

own-checks:
	@mkdir -p build/own_checks
	FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) FLOORPLAN_REPORT=$(FLOORPLAN_REPORT) \
		openroad -no_init -no_splash -exit -threads 3 checks/own_checks.tcl > build/own_checks/log.txt 2>&1; \
		$(call verdict,build/own_checks/log.txt,OWN-CHECKS)

# FAILING CASES
test-xcheck:
	tests/xcheck_lost_reset.sh

test-ir-rows:
	tests/ir_rows_hot_bank.sh $(FINAL_DB)

test-own-checks:
	tests/own_checks_crowded.sh $(FINAL_DB) $(FINAL_SPEF)
