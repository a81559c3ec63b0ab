# Protocol models

export RUMUR ?= rumur
export CC ?= gcc
export THREADS ?= 4
export TIME_LIMIT ?= 300
export BUILD := $(abspath $(CURDIR)/../build)/model

CHECK := bash $(CURDIR)/check.sh

DATA_MESSAGE := read returned data older than a write accepted before it
ROOM_INVARIANT := a lane with eg_ready held high always has egress room

# Testbench cases replayed at the design's FIFO depth
PAIR_CASE := SCENARIO=1 FIFO_DEPTH=6 WRITE_FIRST_LEVEL=4 READS_IN_FLIGHT=2
HELD_CASE := SCENARIO=2 FIFO_DEPTH=6 WRITE_FIRST_LEVEL=4

CHECKS := ordering_data ordering_returns reorder replay_pair replay_held_write \
  plan_flag_depth6_without_bank_reads
COUNTEREXAMPLES := ordering_plan_flag ordering_pair_grant ordering_late_flag_extra_stage \
  reorder_no_slot_limit reorder_egress_depth_2 replay_pair_literal replay_held_write_plan_flag

.PHONY: all $(CHECKS) $(COUNTEREXAMPLES) clean
.NOTPARALLEL:

all: $(CHECKS) $(COUNTEREXAMPLES)
	@echo "model: $(words $(CHECKS)) checks passed, $(words $(COUNTEREXAMPLES)) counterexamples reproduced"

# Runs that must pass
ordering_data:
	@$(CHECK) $@ ordering pass

ordering_returns:
	@$(CHECK) $@ ordering pass SKID_DEPTH=1 WATCH_WRITES=false READS_IN_FLIGHT=3

reorder:
	@$(CHECK) $@ reorder pass

replay_pair:
	@$(CHECK) $@ ordering pass $(PAIR_CASE)

replay_held_write:
	@$(CHECK) $@ ordering pass $(HELD_CASE)

# The rejected late flag holds at the design's depth unless reads of the same bank delay writes
plan_flag_depth6_without_bank_reads:
	@$(CHECK) $@ ordering pass FIFO_DEPTH=6 WRITE_FIRST_LEVEL=4 FLAG_QUEUED_WRITES=false SAME_BANK_READS=false

# Runs that must fail
ordering_plan_flag:
	@$(CHECK) $@ ordering "$(DATA_MESSAGE)" FLAG_QUEUED_WRITES=false

ordering_pair_grant:
	@$(CHECK) $@ ordering "$(DATA_MESSAGE)" ORDERED_PAIR_GRANT=false

ordering_late_flag_extra_stage:
	@$(CHECK) $@ ordering "$(DATA_MESSAGE)" LATE_FLAG_STAGES=2

reorder_no_slot_limit:
	@$(CHECK) $@ reorder deadlock LANE_SLOT_LIMIT=2

reorder_egress_depth_2:
	@$(CHECK) $@ reorder "$(ROOM_INVARIANT)" EGRESS_DEPTH=2

replay_pair_literal:
	@$(CHECK) $@ ordering "$(DATA_MESSAGE)" $(PAIR_CASE) ORDERED_PAIR_GRANT=false

replay_held_write_plan_flag:
	@$(CHECK) $@ ordering "$(DATA_MESSAGE)" $(HELD_CASE) FLAG_QUEUED_WRITES=false

clean:
	rm -rf $(BUILD)
