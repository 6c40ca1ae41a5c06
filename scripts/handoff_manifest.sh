#!/bin/bash
# Manifest of one level's hand-off folder: handoff_manifest.sh LEVEL FOLDER
set -euo pipefail
level=$1
folder=$2

case $level in
  rgc_lane) prefix=lane; gds_target=lane-eco; merged="SRAM layouts"; abstract=flow/scripts/lane_abstract.tcl; views=flow/scripts/lane_views.tcl
            xtalk_views=scripts/lane_xtalk_views.tcl;;
  rgc_top) prefix=top; gds_target=top-eco; merged="SRAM and lane layouts"; abstract=flow/rgc_top/abstract.tcl; views=flow/rgc_top/views.tcl;;
  *) echo "handoff_manifest: unknown level $level" >&2; exit 1;;
esac

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
if [ "$changed" -eq 0 ]; then tree="clean"; else tree="$changed tracked files changed since the commit"; fi

{
  echo "# $level hand-off"
  echo "commit $commit"
  echo "tree $tree"
  echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "#"
  printf '# %-26s %-14s %s\n' file "make target" "made by"
  for path in "$folder"/*; do
    file=$(basename "$path")
    case $file in
      MANIFEST|SHA256SUMS) continue;;
      $level.gds) target=$gds_target; by="layout flow, GDS merged with the $merged";;
      $level.lef) target=$prefix-views; by="$abstract, abstract of the final layout";;
      $level.v) target=$prefix-views; by="$abstract, final netlist without fill cells";;
      ${level}_*_xtalk_late.lib) target=$prefix-xtalk-views; by="$xtalk_views, the crosstalk check's late parasitics (coupling at twice its value), one session for the corner";;
      ${level}_*_xtalk_early.lib) target=$prefix-xtalk-views; by="$xtalk_views, the crosstalk check's early parasitics (no coupling), one session for the corner";;
      ${level}_*.lib) target=$prefix-views; by="$views, one session for the corner";;
      ${level}_*.spef) target=$prefix-views; by="$views, extraction at the corner";;
      ${level}_*_*.sdc) mode=${file#${level}_}; mode=${mode%%_*}; target=$prefix-handoff
                        by="scripts/handoff_sdc.tcl from constraints/${level}_$mode.sdc";;
      *) echo "handoff_manifest: $file has no entry" >&2; exit 1;;
    esac
    printf '%-28s %-14s %s\n' "$file" "$target" "$by"
  done
  printf '%-28s %-14s %s\n' SHA256SUMS $prefix-handoff "sha256sum of every file above"
} > "$folder/MANIFEST"
