# Reachable states of the request queue against its surviving mutants

SBY ?= sby
QUEUE_STATES_BUILD ?= build/queue_states
QUEUE_STATES_JOBS ?= 4
QUEUE_STATES_SURVIVORS := write_hold age_pop
QUEUE_STATES_TASKS := $(foreach mutant,$(QUEUE_STATES_SURVIVORS),$(mutant)_read $(mutant)_write)
QUEUE_STATES_BAD_TASK := in_valid_write

.PHONY: queue-states queue-states-bad

$(QUEUE_STATES_BUILD)/mutants/%.sv: tests/cases/queue_%.patch rtl/marb_req_queue.sv
	@mkdir -p $(@D)
	patch -s -o - rtl/marb_req_queue.sv $< > $@

$(QUEUE_STATES_BUILD)/queue_states.sby: tests/queue_states/queue_states.sby
	@mkdir -p $(@D)
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#@MUTANTS@#$(abspath $(QUEUE_STATES_BUILD))/mutants#g' $< > $@

QUEUE_STATES_INPUTS := $(QUEUE_STATES_BUILD)/queue_states.sby tests/queue_states/queue_states.sv \
	rtl/marb_port.sv rtl/marb_cut_point.sv

queue-states: $(QUEUE_STATES_INPUTS) $(QUEUE_STATES_SURVIVORS:%=$(QUEUE_STATES_BUILD)/mutants/%.sv)
	cd $(QUEUE_STATES_BUILD) && timeout 600 $(SBY) -f -j $(QUEUE_STATES_JOBS) queue_states.sby \
		$(QUEUE_STATES_TASKS) > queue_states.log 2>&1; \
	status=$$?; grep "DONE (" queue_states.log; \
	if [ $$status -ne 0 ]; then grep "failed assertion\|ERROR" queue_states.log; \
		echo "queue-states: FAIL"; exit 1; fi
	@echo "queue-states: PASS"

# The same search on a mutant that the bench catches must find it. sby exits
# 2 when a property fails, and with other codes on an error or a time-out,
# which must not pass as a found difference.
queue-states-bad: $(QUEUE_STATES_INPUTS) $(QUEUE_STATES_BUILD)/mutants/in_valid.sv
	cd $(QUEUE_STATES_BUILD) && timeout 300 $(SBY) -f queue_states.sby $(QUEUE_STATES_BAD_TASK) \
		> queue_states_bad.log 2>&1; \
	status=$$?; grep "DONE (\|failed assertion" queue_states_bad.log; \
	if [ $$status -ne 2 ] || ! grep -q "DONE (FAIL" queue_states_bad.log; then \
		echo "queue-states-bad: the search did not find the mutant (exit $$status)"; \
		echo "queue-states-bad: FAIL"; exit 1; fi
	@echo "queue-states-bad: the search finds a mutant that acts in a reachable state, as it should"
	@echo "queue-states-bad: PASS"
