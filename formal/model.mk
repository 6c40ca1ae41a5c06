# Model check of table coherence (make model, outside CI)

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR := build/model
MODEL_SOURCE := $(FORMAL_DIR)/table_coherence.m
MODEL_THREADS := 8
MODEL_TIMEOUT := 300
RUMUR ?= rumur

# Design switches turned off and injected faults, each with the failure it
# must show. A drain bound of five edges shows that six is exact.
MODEL_MUTANTS := no_master_capture no_lane_forward write_side_reset oldest_first late_master_write lost_lane_write drain_bound
SWITCH_no_master_capture := s/MASTER_CAPTURE: true;/MASTER_CAPTURE: false;/
EXPECT_no_master_capture := M3 used the undefined read of a same-edge write
SWITCH_no_lane_forward := s/LANE_FORWARD: true;/LANE_FORWARD: false;/
EXPECT_no_lane_forward := lane read used the undefined read of a same-edge write
SWITCH_write_side_reset := s/WRITE_SIDE_RESET: false;/WRITE_SIDE_RESET: true;/
EXPECT_write_side_reset := invariant "drained lane copies equal the master" failed
SWITCH_oldest_first := s/NEWEST_FIRST: true;/NEWEST_FIRST: false;/
EXPECT_oldest_first := M3 did not see the newest value
SWITCH_late_master_write := /^  if m3.enable then$$/{s/m3/m4/;n;s/m3/m4/g;}
EXPECT_late_master_write := invariant "master with the M3 write equals the reference" failed
SWITCH_lost_lane_write := s/copy\[l\]\[lane_input\[l\].entry\] := lane_input\[l\].data;/copy[l][lane_input[l].entry] := before[lane_input[l].entry];/
EXPECT_lost_lane_write := lane read missed the write on its own edge
SWITCH_drain_bound := s/DRAIN: 6;/DRAIN: 5;/
EXPECT_drain_bound := invariant "pipeline drains within six edges of the last slot" failed

.PHONY: model
model: $(MODEL_DIR)/table_coherence.log $(MODEL_MUTANTS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/table_coherence.m: $(MODEL_SOURCE)
	mkdir -p $(@D)
	cp $< $@

$(MODEL_MUTANTS:%=$(MODEL_DIR)/%.m): $(MODEL_DIR)/%.m: $(MODEL_SOURCE)
	mkdir -p $(@D)
	sed '$(SWITCH_$*)' $< > $@
	! cmp -s $< $@

.SECONDARY: $(MODEL_DIR)/table_coherence.c $(MODEL_MUTANTS:%=$(MODEL_DIR)/%.c)

# variants on one thread, so that their traces are the same on every run
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(if $(filter table_coherence,$*),$(MODEL_THREADS),1) --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or an uncovered scenario fails like an error.
$(MODEL_DIR)/table_coherence.log: $(MODEL_DIR)/table_coherence.verifier
	/usr/bin/time -f 'wall %e s, peak memory %M kB' -o $@.time timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	grep -v 'states explored' $@.run > $@
	cat $@.time >> $@
	tail -4 $@

$(MODEL_MUTANTS:%=$(MODEL_DIR)/%.log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	if timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; then echo '$*: no counterexample found'; exit 1; fi
	grep -qF '$(EXPECT_$*)' $@.run || { tail -60 $@.run; exit 1; }
	grep -v 'states explored' $@.run > $@
	grep -F '$(EXPECT_$*)' $@
