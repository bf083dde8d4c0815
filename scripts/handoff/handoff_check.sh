#!/bin/bash
# hand-off check of the views in $HANDOFF_DIR, written to $OUT; make passes the tools and settings
set -u
views=$HANDOFF_DIR
mkdir -p "$OUT"
rm -f "$OUT"/*.txt "$OUT"/*.log "$OUT"/summary

# views
missing=0
for file in mbr_top/mbr_top.v mbr_top/mbr_top.lef mbr_top/mbr_top.pins mbr_chan/mbr_chan.v \
  phy_channel/mbr_phy_channel_bb.v phy_channel/mbr_phy_channel_bb.lef phy_channel/mbr_phy_channel_bb.pins \
  array_sequencer/mbr_array_sequencer_bb.v array_sequencer/mbr_array_sequencer_bb.lef \
  array_sequencer/mbr_array_sequencer_bb.pins; do
  [ -s "$views/$file" ] || { echo "missing $views/$file"; missing=$((missing + 1)); }
done
for corner in $CORNERS; do
  for file in mbr_top/mbr_top_$corner.lib mbr_top/mbr_top_$corner.spef mbr_chan/mbr_chan_$corner.lib \
    phy_channel/mbr_phy_channel_bb_${corner}_early.lib phy_channel/mbr_phy_channel_bb_${corner}_late.lib \
    array_sequencer/mbr_array_sequencer_bb_${corner}_early.lib array_sequencer/mbr_array_sequencer_bb_${corner}_late.lib; do
    [ -s "$views/$file" ] || { echo "missing $views/$file"; missing=$((missing + 1)); }
  done
done
echo "CHECK handoff_views $([ $missing -eq 0 ] && echo PASS || echo FAIL) $missing ==0" | tee "$OUT/views.txt"

# chip netlist
$PYTHON3 scripts/handoff/chip_netlist.py --top-netlist "$views/mbr_top/mbr_top.v" --output "$OUT/mbr_chip.v" \
  --connections "$OUT/mbr_chip.connections" > "$OUT/netlist.log" 2>&1 \
  || echo "CHECK handoff_netlist FAIL no-figure written (see $OUT/netlist.log)" | tee "$OUT/netlist.txt"

# The simulator elaborates the chip on the black boxes' modules and the routed netlists. The
# kit models its RVT cells alone, so cells of the other flavours take the RVT model of the same
# name, which has the same function.
rvt_names='s/_ASAP7_75t_S\{0,1\}L /_ASAP7_75t_R /g'
sed -e "$rvt_names" "$views/mbr_top/mbr_top.v" > "$OUT/mbr_top.rvt.v" 2>/dev/null
sed -e "$rvt_names" "$views/mbr_chan/mbr_chan.v" > "$OUT/mbr_chan.rvt.v" 2>/dev/null
env $SIM --timescale 1ns/1ps $CELL_MODELS models/fakeregfile_128x64.sv "$OUT/mbr_chan.rvt.v" "$OUT/mbr_top.rvt.v" \
  "$views/phy_channel/mbr_phy_channel_bb.v" "$views/array_sequencer/mbr_array_sequencer_bb.v" "$OUT/mbr_chip.v" \
  --top mbr_chip > "$OUT/elaborate.log" 2>&1
status=$?
errors=$(grep -c -i 'error' "$OUT/elaborate.log")
echo "CHECK handoff_elaborate $([ $status -eq 0 ] && [ "$errors" -eq 0 ] && echo PASS || echo FAIL) $errors ==0" \
  | tee "$OUT/elaborate.txt"

# pin pairs at the abutting edges
$PYTHON3 scripts/handoff/abutment.py --top-lef "$views/mbr_top/mbr_top.lef" --top-pins "$views/mbr_top/mbr_top.pins" \
  --phy-lef "$views/phy_channel/mbr_phy_channel_bb.lef" \
  --sequencer-lef "$views/array_sequencer/mbr_array_sequencer_bb.lef" --phy-y "$PHY_Y" \
  --phy-pins "$views/phy_channel/mbr_phy_channel_bb.pins" --sequencer-pins "$views/array_sequencer/mbr_array_sequencer_bb.pins" \
  --report "$OUT/abutment.txt" > "$OUT/abutment.log" 2>&1
grep -q '^CHECK ' "$OUT/abutment.txt" 2>/dev/null \
  || echo "CHECK handoff_abutment FAIL no-figure ==0 (stopped, see $OUT/abutment.log)" >> "$OUT/abutment.txt"
grep '^CHECK ' "$OUT/abutment.txt"

# boundary timing, the top alone and the chip, at each corner
for corner in $CORNERS; do
  CORNER=$corner HANDOFF_DIR=$views TOP_SDC=$TOP_SDC REPORT=$OUT/top_$corner.groups \
    env $PNR scripts/handoff/top_timing.tcl > "$OUT/top_$corner.log" 2>&1
  CORNER=$corner HANDOFF_DIR=$views CHIP_NETLIST=$OUT/mbr_chip.v CHIP_CONNECTIONS=$OUT/mbr_chip.connections \
    CHIP_SDC=scripts/handoff/mbr_chip.func.sdc REPORT=$OUT/chip_$corner.groups \
    env $PNR scripts/handoff/chip_timing.tcl > "$OUT/chip_$corner.log" 2>&1
  $PYTHON3 scripts/handoff/compare_slacks.py --corner "$corner" --top "$OUT/top_$corner.groups" \
    --chip "$OUT/chip_$corner.groups" > "$OUT/timing_$corner.txt" 2>&1
  grep -q '^CHECK ' "$OUT/timing_$corner.txt" \
    || echo "CHECK handoff_timing.$corner FAIL no-figure <=5ps (stopped, see $OUT/timing_$corner.txt)" >> "$OUT/timing_$corner.txt"
  grep -v '^CHECK ' "$OUT/timing_$corner.txt"
done

cat "$OUT"/*.txt | grep '^CHECK ' > "$OUT/summary"
grep '^CHECK ' "$OUT"/timing_*.txt -h
echo "handoff-check: $(grep -c ' PASS ' "$OUT/summary") passed, $(grep -c ' FAIL ' "$OUT/summary") failed, report in $OUT"
[ -s "$OUT/summary" ] && ! grep -q '^CHECK [^ ]* FAIL' "$OUT/summary"
