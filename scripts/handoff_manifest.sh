#!/usr/bin/env bash
set -euo pipefail

package=$1
project=${2:-$(cd "$(dirname "$0")/.." && pwd)}
rm -f "$package/MANIFEST.txt"

# PACKAGE CONTENTS
# file, stage that writes it, content
contents=$(cat <<'EOF'
npml.gds|make change, or make change-1.1 or make eco for an earlier release (do-gds)|final layout, 6_final.gds, streamed with the platform's layer map
npml.v|make change, or make change-1.1 or make eco for an earlier release (do-finish)|routed netlist, 6_final.v, without physical-only cells
npml.lef|make views|abstract: pins, supply straps, obstructions with the reserved M6 and M7 tracks left free
npml_slow.lib|make views|timing model, slow corner, func mode
npml_fast.lib|make views|timing model, fast corner, func mode
npml_slow.spef|make views|parasitics of the routed block, slow corner session
npml_fast.spef|make views|parasitics of the routed block, fast corner session
npml_func.sdc|make views|functional constraints as the timer holds them after the tree
npml_shift.sdc|make views|scan shift constraints as the timer holds them after the tree
npml_compliance.txt|make check-compliance|rule compliance report of the routed database
rules/clock_trunk.tcl|repository|clock trunk rule: the trunk nets below clk and ring_clk
rules/cell_padding.tcl|repository|cell padding rule: the padded masters, read from the kit's LEFs
rules/reserved_tracks.tcl|repository|reserved track rule: every fourth M6 and M7 track
rules/pdn_stacks.tcl|repository|grid script whose first section holds the reserved track clearance
rules/compliance_report.tcl|repository|compliance report over the three rules
rules/npml_padded_cells.txt|make handoff|padded masters under both readings, with both counts
rules/npml_reserved_tracks.txt|make handoff|reserved track coordinates on M6 and M7, block coordinates in um
rules/npml_clock_trunk_nets.txt|make handoff|clock trunk nets of the routed database, by clock port
EOF
)

# CHECKS
missing=()
listed=()
while IFS='|' read -r file stage content; do
  listed+=("$file")
  test -s "$package/$file" || missing+=("$file")
done <<< "$contents"
if [ "${#missing[@]}" -gt 0 ]; then
  echo "handoff: missing or empty: ${missing[*]}"
  exit 1
fi

# Anything else in the folder would go out unlisted.
unlisted=()
while IFS= read -r file; do
  [[ " ${listed[*]} MANIFEST.txt " == *" $file "* ]] || unlisted+=("$file")
done < <(cd "$package" && find . -type f | sed 's|^\./||' | sort)
if [ "${#unlisted[@]}" -gt 0 ]; then
  echo "handoff: not in the manifest: ${unlisted[*]}"
  exit 1
fi

# MANIFEST
commit=$(git -C "$project" rev-parse HEAD)
changes=$(git -C "$project" status --porcelain | wc -l)
if [ "$changes" -eq 0 ]; then
  tree="working tree clean"
else
  tree="working tree dirty, $changes files changed or untracked"
fi
{
  echo "npml hand-off package"
  echo "commit $commit, $tree"
  echo
  printf '%-32s %-24s %-17s %10s  %-64s  %s\n' file stage written bytes sha256 content
  while IFS='|' read -r file stage content; do
    path="$package/$file"
    printf '%-32s %-24s %-17s %10s  %-64s  %s\n' "$file" "$stage" "$(date -u -r "$path" '+%Y-%m-%d %H:%M')" \
      "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)" "$content"
  done <<< "$contents"
} > "$package/MANIFEST.txt"
echo "handoff: $package/MANIFEST.txt, ${#listed[@]} files, commit $commit, $tree"
