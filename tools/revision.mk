# Revision check in the simulator

# A netlist, the revision bits to move to the other cell of their pair (none
# for the netlist as it stands), and the ID value that the read must return.
REVISION_NETLIST ?= $(PCE_NETLIST)
REVISION_FLIP ?= 0
REVISION_EXPECT ?= 0x50434521
REVISION_DIR ?= $(PCE_BUILD)/revision
REVISION_THREADS := 4

.PHONY: revision-check

# one configuration read of ID from an all-X start, with the kit's cell models
revision-check:
	rm -rf $(REVISION_DIR)
	python3 tests/revision/prepare_run.py $(REVISION_NETLIST) $(REVISION_DIR) $(addprefix --flip ,$(REVISION_FLIP))
	poppy sim -f $(REVISION_DIR)/files.f --top pce_revision_tb --seed 1 --threads $(REVISION_THREADS) -nospecify \
	  +define+FUNCTIONAL +expect=$(patsubst 0x%,%,$(REVISION_EXPECT)) > $(REVISION_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(revision|ERROR|REVISION)' $(REVISION_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(grep -E '^REVISION (PASS|FAIL)' $(REVISION_DIR)/sim.log)" = "REVISION PASS" \
	    || { echo "revision check failed, log in $(REVISION_DIR)/sim.log"; exit 1; }
