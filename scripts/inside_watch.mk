# the bench with watchers bound inside the design, kept out of the sign-off bench
.PHONY: check-inside-watch

CHECKS_DIR ?= build/checks

check-inside-watch: build/load_hold/src/applied
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/inside_watch.txt
	THREADS=$(THREADS) WORK_DIR=$(CHECKS_DIR)/inside_watch scripts/inside_watch.sh > $(CHECKS_DIR)/inside_watch.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/inside_watch.txt; \
	  test $$status -eq 0 && grep -q "^inside-watch: PASS$$" $(CHECKS_DIR)/inside_watch.txt
