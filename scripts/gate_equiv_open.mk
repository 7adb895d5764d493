# Units that the equivalence checker leaves undecided against release 1.1, proved instead by
# induction in Yosys with every clock gate taken as an enable. Each bad patch must leave a point
# unproven in every unit whose own files it changes.
GATE_EQUIV_OPEN_DIR ?= $(BUILD)/gate_equiv_open
GATE_EQUIV_OPEN_UNITS := tests/cases/gate_equiv_open_units.txt
# The lane's proof took 554 s alone and 872 s on a loaded machine, where its wrong patch then ran out of
# 900 s: a proof that runs out is a failure, so each gets 2,400 s.
GATE_EQUIV_OPEN_BUDGET_S ?= 2400
GATE_EQUIV_OPEN_BAD := tests/cases/open_equiv_flag_wrong.patch tests/cases/open_equiv_isolation_wrong.patch \
  tests/cases/open_equiv_rdata_wrong.patch

.PHONY: gate-equiv-open
gate-equiv-open:
	python3 scripts/gate_equiv_open.py --design design.json --units $(GATE_EQUIV_OPEN_UNITS) \
	  --release-patch $(RELEASE_1_1_PATCH) $(addprefix --bad-patch ,$(GATE_EQUIV_OPEN_BAD)) --jobs 4 \
	  --budget $(GATE_EQUIV_OPEN_BUDGET_S) \
	  --work $(GATE_EQUIV_OPEN_DIR)
