# OWN CHECKS
# Checks that sign-off does not make. Each prints one PASS or FAIL line, and fails when it cannot run.
NETLIST ?=

.PHONY: xcheck test-xcheck

# Four-state simulation of the RTL, and of a netlist when NETLIST is given.
xcheck:
	checks/xcheck.sh
	$(if $(NETLIST),XCHECK_DIR=build/xcheck/netlist checks/xcheck.sh $(NETLIST))

# FAILING CASES
test-xcheck:
	tests/xcheck_lost_reset.sh
