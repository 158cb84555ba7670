FORMAL_MUTANT_DIR := $(CURDIR)/build/formal_mutants
FORMAL_MUTANT_SOURCES := $(CURDIR)/formal/mutants

# sby file and task; a task marked "expect fail" in its file passes only when its counterexample is found
FORMAL_MUTANT_TASKS := \
  mutant25:prove mutant25:below mutant25:reach mutant25:ideal_three mutant25:ideal_two \
  mutant101_sequencer:prove mutant101_sequencer:unmasked \
  mutant101_lane_side:stage_prove mutant101_lane_side:stage_unrelated \
  mutant101_lane_side:buffer_prove mutant101_lane_side:buffer_unrelated \
  mutant28:prove mutant28:bit0

.PHONY: mutant-proofs

# one run at a time, each stopped after 15 minutes
mutant-proofs:
	@mkdir -p $(FORMAL_MUTANT_DIR)
	python3 $(FORMAL_MUTANT_SOURCES)/mutate.py 25 --rtl rtl --out $(FORMAL_MUTANT_DIR)/rtl_25
	python3 $(FORMAL_MUTANT_SOURCES)/mutate.py 101 --rtl rtl --out $(FORMAL_MUTANT_DIR)/rtl_101
	python3 $(FORMAL_MUTANT_SOURCES)/mutate.py 28 --rtl rtl --out $(FORMAL_MUTANT_DIR)/rtl_28
	python3 $(FORMAL_MUTANT_SOURCES)/mutate.py 28_bit0 --rtl rtl --out $(FORMAL_MUTANT_DIR)/rtl_28_bit0
	cd $(FORMAL_MUTANT_SOURCES) && timeout 900 yosys -q -l $(FORMAL_MUTANT_DIR)/broadcast_fanout.log broadcast_fanout.ys
	cd $(FORMAL_MUTANT_SOURCES) && timeout 900 yosys -q -l $(FORMAL_MUTANT_DIR)/holdoff_fanout.log holdoff_fanout.ys
	@failed=0; \
	for item in $(FORMAL_MUTANT_TASKS); do \
	  file=$${item%%:*}; task=$${item##*:}; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_MUTANT_SOURCES) && timeout 900 sby -f -d $(FORMAL_MUTANT_DIR)/$${file}_$$task $$file.sby $$task) \
	    > $(FORMAL_MUTANT_DIR)/$${file}_$$task.log 2>&1; \
	  rc=$$?; \
	  status=$$(grep -o "DONE ([A-Z]*" $(FORMAL_MUTANT_DIR)/$${file}_$$task.log | tail -n 1 | sed 's/DONE (//'); \
	  if [ $$rc -eq 0 ]; then verdict=ok; else verdict=UNEXPECTED; failed=1; fi; \
	  printf "%-22s %-17s %-8s %-10s %4d s\n" $$file $$task "$${status:-none}" $$verdict $$(( $$(date +%s) - start )); \
	done; \
	exit $$failed
