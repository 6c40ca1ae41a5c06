#!/bin/bash
# One session of the crosstalk check: a level, mode and corner with its late and early parasitics
set -euo pipefail

lane_dir=${XTALK_LANE_DIR:-$XTALK_DIR/lane}
top_dir=${XTALK_TOP_DIR:-$XTALK_DIR/top}
corner=$XTALK_CORNER
libs_name=XTALK_LIBS_$corner
libs=${!libs_name}

export FLAT_MODE=$XTALK_MODE FLAT_CORNER=$corner FLAT_OUT=$XTALK_OUT FLAT_COUPLING=1
export FLAT_LABEL="crosstalk $XTALK_LEVEL"

lane_spefs() {
    export FLAT_LANE_SPEF_LATE=$lane_dir/${XTALK_LATE}_$corner.spef
    export FLAT_LANE_SPEF_EARLY=$lane_dir/${XTALK_EARLY}_$corner.spef
    if [ -n "$XTALK_SENSITIVITY_COPIES" ]; then
        export FLAT_LANE_SPEF_SENSITIVITY=$lane_dir/${XTALK_SENSITIVITY_COPIES}_$corner.spef
    fi
}
top_spefs() {
    export FLAT_TOP_SPEF_LATE=$top_dir/${XTALK_LATE}_$corner.spef
    export FLAT_TOP_SPEF_EARLY=$top_dir/${XTALK_EARLY}_$corner.spef
    if [ -n "$XTALK_SENSITIVITY_COPIES" ]; then
        export FLAT_TOP_SPEF_SENSITIVITY=$top_dir/${XTALK_SENSITIVITY_COPIES}_$corner.spef
    fi
}

# The top alone links its lanes to their timing views
case $XTALK_LEVEL in
    lane)
        export FLAT_DESIGN=rgc_lane FLAT_SDC=constraints/rgc_lane_$XTALK_MODE.sdc
        export FLAT_NETLISTS=$lane_dir/netlist.v FLAT_LIBS="$libs"
        lane_spefs
        ;;
    top)
        export FLAT_DESIGN=rgc_top FLAT_SDC=constraints/rgc_top_$XTALK_MODE.sdc
        export FLAT_NETLISTS=$top_dir/netlist.v FLAT_LIBS="$libs $XTALK_LANE_VIEWS/rgc_lane_$corner.lib"
        top_spefs
        ;;
    flat)
        export FLAT_DESIGN=rgc_top FLAT_SDC=constraints/rgc_top_$XTALK_MODE.sdc
        export FLAT_NETLISTS="$lane_dir/netlist.v $top_dir/netlist.v" FLAT_LIBS="$libs"
        lane_spefs
        top_spefs
        ;;
    *)
        echo "FAIL crosstalk: no level $XTALK_LEVEL"
        exit 1
        ;;
esac
if [ -n "$XTALK_SENSITIVITY_COPIES" ]; then
    export FLAT_SENSITIVITY=$XTALK_SENSITIVITY
fi

exec $CHECK_STA -no_init -exit -threads 1 scripts/flat_timing.tcl
