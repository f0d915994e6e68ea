# the coefficient FIFO against a reference queue; RTL_DIR points it at another copy of the RTL
.PHONY: check-fifo

CHECKS_DIR ?= build/checks

check-fifo:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/fifo.txt
	RTL_DIR=$(RTL_DIR) WORK_DIR=$(CHECKS_DIR)/fifo scripts/check_fifo.sh > $(CHECKS_DIR)/fifo.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/fifo.txt; \
	  test $$status -eq 0 && grep -q "^check-fifo: PASS" $(CHECKS_DIR)/fifo.txt
