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
        # The lane's crosstalk views: late arrivals through the lane take the view at factor 2 and
        # early ones the view without coupling
        export FLAT_DESIGN=rgc_top FLAT_SDC=${XTALK_SDC:-constraints/rgc_top_$XTALK_MODE.sdc}
        export FLAT_NETLISTS=$top_dir/netlist.v
        export FLAT_LIBS="$libs $XTALK_LANE_VIEWS/rgc_lane_${corner}_xtalk_late.lib"
        export FLAT_LIBS_EARLY="$libs $XTALK_LANE_VIEWS/rgc_lane_${corner}_xtalk_early.lib"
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
if [ -n "${XTALK_WINDOWS:-}" ]; then
    export WINDOWS_FILE=$XTALK_WINDOWS
    case $XTALK_LEVEL in
        lane) export WINDOWS_RESET_PORTS=rst_n;;
        *) export WINDOWS_RESET_PORTS="rst_n reg_rst_n";;
    esac
fi

# Port budgets
# The reference register's clock arrival is recorded at factor 1 first, with the nominal lane view
# at the top, and the port delays then count from it in the session under the check.
if [ -n "${XTALK_RECORD_REFERENCE:-}" ]; then
    rm -f "$XTALK_REFERENCE"
    (
        unset FLAT_COUPLING FLAT_LIBS_EARLY
        export FLAT_TOP_SPEF=$top_dir/unity_$corner.spef FLAT_LANE_SPEF=$lane_dir/unity_$corner.spef
        export PORT_REFERENCE_OUT=$XTALK_REFERENCE FLAT_LABEL="crosstalk $XTALK_LEVEL reference"
        if [ "$XTALK_LEVEL" = lane ]; then unset FLAT_TOP_SPEF; fi
        if [ "$XTALK_LEVEL" = top ]; then
            unset FLAT_LANE_SPEF
            export FLAT_LIBS="$libs $XTALK_LANE_VIEWS/rgc_lane_$corner.lib"
        fi
        $CHECK_STA -no_init -exit -threads 1 scripts/flat_timing.tcl
    )
fi
if [ -n "${XTALK_REFERENCE:-}" ]; then
    test -s "$XTALK_REFERENCE" || { echo "FAIL crosstalk: no port reference $XTALK_REFERENCE"; exit 1; }
    export PORT_REFERENCE=$XTALK_REFERENCE
fi

exec $CHECK_STA -no_init -exit -threads 1 scripts/flat_timing.tcl
