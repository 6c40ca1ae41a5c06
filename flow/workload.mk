# Power of the final layouts under other downstream stimuli than the signed-off workload
#
# Each stimulus is a plusarg of the bench's workload run, given to the main configurations as their
# stimulus variable, over the same window of full traffic as the signed-off peak. Sign-off's own
# power check runs on a copy of the final layouts, so that a rebuild in build/lane or build/top can't change them
# under a run. The top counts each lane with the lane's power from build/signoff, so the table
# also gives the top with its four lanes at the lane's power under the same stimulus.

WORKLOAD_STIMULI ?= workload flat corners sweep stress
WORKLOAD_DIR ?= build/workload
WORKLOAD_JOBS ?= 4
WORKLOAD_SNAPSHOT = $(WORKLOAD_DIR)/snapshot

# The layouts that sign-off reads
WORKLOAD_VARIANT ?= eco
WORKLOAD_TOP_RESULTS = build/top/layout/results/ihp-sg13g2/rgc_top/$(WORKLOAD_VARIANT)
WORKLOAD_LANE_RESULTS = build/lane/layout/results/ihp-sg13g2/rgc_lane/$(WORKLOAD_VARIANT)

WORKLOAD_TOP_VARS = -D top_build=$(WORKLOAD_SNAPSHOT)/top -D top_results=$(WORKLOAD_SNAPSHOT)/top/results \
                    -D lane_views=$(WORKLOAD_SNAPSHOT)/lane/views -D lane_gds=$(WORKLOAD_SNAPSHOT)/lane/results/6_final.gds
WORKLOAD_LANE_VARS = -D lane_synth=$(WORKLOAD_SNAPSHOT)/lane/synth/rgc_lane.v \
                     -D lane_results=$(WORKLOAD_SNAPSHOT)/lane/results

.PHONY: workload-snapshot workload-compare workload-table $(foreach s,$(WORKLOAD_STIMULI),workload-top-$(s) workload-lane-$(s))

# Copy of the final layouts, netlists and lane views
workload-snapshot:
	rm -rf $(WORKLOAD_SNAPSHOT)
	mkdir -p $(WORKLOAD_SNAPSHOT)/top/results $(WORKLOAD_SNAPSHOT)/top/synth \
	  $(WORKLOAD_SNAPSHOT)/lane/results $(WORKLOAD_SNAPSHOT)/lane/synth $(WORKLOAD_SNAPSHOT)/lane/views
	cp -p $(WORKLOAD_TOP_RESULTS)/6_final.* $(WORKLOAD_SNAPSHOT)/top/results/
	cp -p build/top/synth/rgc_top.v $(WORKLOAD_SNAPSHOT)/top/synth/
	cp -p $(WORKLOAD_LANE_RESULTS)/6_final.* $(WORKLOAD_SNAPSHOT)/lane/results/
	cp -p build/lane/synth/rgc_lane.v $(WORKLOAD_SNAPSHOT)/lane/synth/
	cp -p build/lane/views/* $(WORKLOAD_SNAPSHOT)/lane/views/
	git rev-parse --short HEAD > $(WORKLOAD_SNAPSHOT)/commit

# One power run a level and stimulus
define workload_runs
workload-top-$(1):
	signoff run signoff/rgc_top.toml --only power -j $(WORKLOAD_JOBS) -D stimulus=$(1) \
	  $(WORKLOAD_TOP_VARS) --out $(WORKLOAD_DIR)/top-$(1) > $(WORKLOAD_DIR)/top-$(1).log 2>&1; \
	  status=$$$$?; tail -1 $(WORKLOAD_DIR)/top-$(1).log; exit $$$$status

workload-lane-$(1):
	mkdir -p $(WORKLOAD_DIR)
	signoff run signoff/rgc_lane.toml --only power -j $(WORKLOAD_JOBS) -D stimulus=$(1) \
	  $(WORKLOAD_LANE_VARS) --out $(WORKLOAD_DIR)/lane-$(1) > $(WORKLOAD_DIR)/lane-$(1).log 2>&1; \
	  status=$$$$?; tail -1 $(WORKLOAD_DIR)/lane-$(1).log; exit $$$$status
endef
$(foreach s,$(WORKLOAD_STIMULI),$(eval $(call workload_runs,$(s))))

# Runs one after the other, since each takes the jobs that it is given, then the table
workload-compare:
	$(MAKE) --no-print-directory -f flow/workload.mk workload-snapshot WORKLOAD_DIR=$(WORKLOAD_DIR)
	for stimulus in $(WORKLOAD_STIMULI); do \
	  $(MAKE) --no-print-directory -f flow/workload.mk workload-lane-$$stimulus workload-top-$$stimulus \
	    WORKLOAD_DIR=$(WORKLOAD_DIR) || exit 1; \
	done
	$(MAKE) --no-print-directory -f flow/workload.mk workload-table WORKLOAD_DIR=$(WORKLOAD_DIR)

# Power in mW from each run's report: total, SRAMs, logic (registers and gates) and clock tree.
# The top's own figures leave out the lanes, which it counts at a lane run's power where it finds
# one on the same layout, and the last column adds four lanes at the lane's power under the same
# stimulus. The crest factor is the workload run's own.
define workload_table
import json, re, sys
folder, stimuli = sys.argv[1], sys.argv[2:]
print(f"{'stimulus':10} {'crest':>6} {'level':6} {'total':>8} {'macro':>8} {'logic':>8} {'clock':>8} {'with lanes':>10}")
for stimulus in stimuli:
    figures = {}
    lanes_counted = {}
    for level in ("lane", "top"):
        report = json.load(open(f"{folder}/{level}-{stimulus}/report.json"))
        figures[level] = report["figures"]
        counted = re.search(r"each rgc_lane counts with the (\S+) mW", " ".join(report["checks"]["power"]["notes"]))
        lanes_counted[level] = 4 * float(counted.group(1)) if counted else 0.0
    log = open(f"{folder}/top-{stimulus}/activity/run.log").read()
    crest = float(re.search(r"FIGURE workload_crest_factor (\S+)", log).group(1))
    for level, figure in figures.items():
        total = figure["power_mw"] - lanes_counted[level]
        macro = figure["macro_power_mw"] - lanes_counted[level]
        logic = figure["sequential_power_mw"] + figure["combinational_power_mw"]
        whole = total + (4 * figures["lane"]["power_mw"] if level == "top" else 0.0)
        print(f"{stimulus:10} {crest:6.3f} {level:6} {total:8.2f} {macro:8.2f} {logic:8.2f} "
              f"{figure['clock_power_mw']:8.2f} {whole:10.2f}")
endef
export workload_table

workload-table:
	python3 -c "$$workload_table" $(WORKLOAD_DIR) $(WORKLOAD_STIMULI) | tee $(WORKLOAD_DIR)/table.txt
