#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : shift simulation through every scan chain
# ============================================================================

# Usage: tools/scan_shift_sim.sh [--odb FILE] [--netlist FILE] [--out DIR]
# The chains are traced in the database, by default the newest of the
# placed, clock tree, routed and final ones. The simulation runs on the
# netlist of that database unless --netlist names another, for example a
# modified copy under build/.

set -euo pipefail
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/arequipa_agc/base
out=build/checks/scan
odb=""
netlist=""

while [ $# -gt 0 ]; do
  case $1 in
    --odb)     odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    *)         echo "usage: $0 [--odb FILE] [--netlist FILE] [--out DIR]"; exit 2 ;;
  esac
done

# A stage left from an earlier run can be older than a new placement, so
# the newest database is taken rather than the latest stage.
if [ -z "$odb" ]; then
  odb=$(ls -t "$results"/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -1 || true)
fi
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
  echo "SCAN FAIL: no database in $results"
  exit 1
fi

mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/netlist.v "$out"/cells.v "$out"/*.log
rm -rf "$out/verilator"
trap 'echo "SCAN FAIL: tool error, see $out"; exit 1' ERR

# ---- Netlist and chain trace
# Each chain is followed back from its scan_out port through buffers,
# inverters and scan flip-flops (QN to SI) to its scan_in port. The length
# and the parity of the inversions give the expected pattern at scan_out.
cat > "$out/trace.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_OUT)/netlist.v
set block [ord::get_db_block]

# Every register except the synchronizer stages must be on a chain, so
# every flip-flop and latch is counted, whatever its cell.
set scan_flops 0
set sync_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {/stage1_q|u_sync} [$inst getName]]} {
    incr sync_flops
    continue
  }
  incr scan_flops
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  }
}

# A flip-flop with a clear (DFFASRHQN) is a scan cell behind the AO22 named
# after it with the suffix _scan_mux (flow/hooks/scan_swap.tcl), whose
# chain input is found by its net (flow/scan_mux.tcl). The multiplexer
# drives D directly or through buffers.
source $::env(SCAN_MUX_TCL)
proc scan_mux_input {inst} {
  set block [ord::get_db_block]
  set mux [scan_mux_of $block $inst]
  if {$mux eq "NULL" || [catch {scan_mux_pins $mux} pins]} {
    return ""
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getInst] eq $mux} {
      return [[dict get $pins chain] getNet]
    }
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set spare_on_chains 0

set report [open $::env(SCAN_OUT)/chains.txt w]
puts $report "scan_flops $scan_flops"
puts $report "sync_flops $sync_flops"
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set problem ""
  set visited {}
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "unconnected pin"
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq "scan_in\[$chain\]"} {
      break
    }
    if {$port ne ""} {
      set problem "reaches $port"
      break
    }

    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set problem "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      set problem "loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1

    if {[string match {SDF[HL]*} $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr flops
      incr inversions
      if {[string match spare_* [$inst getName]]} {
        incr spare_on_chains
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DFFASRHQN* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set net [scan_mux_input $inst]
      if {$net eq ""} {
        set problem "reaches $master [$inst getName] without a scan multiplexer"
        break
      }
      incr flops
      incr inversions
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "reaches $master [$inst getName]"
    }
  }
  puts $report "chain $chain $flops [expr {$inversions % 2}] $problem"
}
puts $report "spare_flops $spare_flops $spare_on_chains"
close $report
EOF
touch -r "$odb" "$out/database.stamp"
SCAN_ODB=$odb SCAN_OUT=$out SCAN_MUX_TCL=$PWD/flow/scan_mux.tcl openroad -no_init -no_splash -threads 4 -exit "$out/trace.tcl" \
  > "$out/openroad.log" 2>&1
[ "$(grep -c '^chain ' "$out/chains.txt")" -eq 8 ]

# ---- Cell models
if [ -z "$netlist" ]; then
  netlist=$out/netlist.v
fi
python3 tools/scan_cell_models.py "$netlist" "$out/cells.v" \
  --liberty-dir "$flow_home/platforms/asap7/lib/NLDM" \
  --models tb/models/fakeram_*.sv > "$out/cells.log"

# ---- Simulation
# The dataflow optimizer and the C++ optimization are turned off, because
# on this netlist they cost minutes of build time for a shift that runs in
# a second. Flip-flops and undriven nets start at random values, so that
# no start state can stand in for the pattern.
verilator --binary --timing -j 4 -fno-dfg --x-assign unique --x-initial unique \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/verilator" -o scan_shift_sim \
  tb/scan_shift_tb.v "$netlist" "$out/cells.v" tb/models/fakeram_*.sv \
  > "$out/verilator.log" 2>&1

plusargs=()
traced=0
trace_failures=0
while read -r tag chain length invert problem; do
  [ "$tag" = chain ] || continue
  if [ -n "$problem" ]; then
    echo "chain $chain trace FAIL: $problem"
    trace_failures=$((trace_failures + 1))
    continue
  fi
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
  traced=$((traced + length))
done < "$out/chains.txt"
"$out/verilator/scan_shift_sim" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
  "${plusargs[@]}" > "$out/sim.log" 2>&1
trap - ERR

# ---- Verdict
scan_flops=$(awk '$1 == "scan_flops" {print $2}' "$out/chains.txt")
echo "database $odb, netlist $netlist"
grep -v '^SCAN \|: Verilog \$finish$' "$out/sim.log"
sync_flops=$(awk '$1 == "sync_flops" {print $2}' "$out/chains.txt")
echo "registers other than the $sync_flops synchronizer stages $scan_flops, on traced chains $traced"
read -r spare_total spare_traced < <(awk '$1 == "spare_flops" {print $2, $3}' "$out/chains.txt")
echo "spare flip-flops $spare_total, on traced chains $spare_traced"

# ---- Stitch report
# The stitch hook logs each chain's length as it builds it, and the trace
# of the database must agree with it. A log newer than the database belongs
# to a flow run still in progress and is not compared.
logs=$(dirname "$odb")
logs=${logs/\/results\//\/logs\/}
stitch_log=$(grep -ls "scan_stitch: chain" "$logs"/3_*.log | head -1 || true)
hook_failures=0
if [ -n "$stitch_log" ] && [ "$stitch_log" -nt "$out/database.stamp" ]; then
  echo "stitch hook log newer than the database, not compared"
elif [ -n "$stitch_log" ]; then
  while read -r chain length; do
    traced_length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $3}' "$out/chains.txt")
    if [ "$traced_length" != "$length" ]; then
      echo "chain $chain: stitch hook logged $length flip-flops, trace found $traced_length"
      hook_failures=$((hook_failures + 1))
    fi
  done < <(grep -h "scan_stitch: chain" "$stitch_log" | sed -E 's/.*chain ([0-9]+) holds ([0-9]+).*/\1 \2/')
  echo "stitch hook log: $((8 - hook_failures)) of 8 chain lengths agree with the trace"
else
  echo "stitch hook log not found in $logs"
fi

status=0
if [ "$trace_failures" -gt 0 ] || [ "$traced" -ne "$scan_flops" ] || [ "$hook_failures" -gt 0 ]; then
  echo "trace: $trace_failures chains not traced, $((scan_flops - traced)) registers off the chains"
  status=1
fi
verdict=$(grep "^SCAN " "$out/sim.log" | tail -1 || true)
if [ "$status" -eq 0 ] && [[ "$verdict" == "SCAN PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
if [[ "$verdict" == "SCAN FAIL"* ]]; then
  echo "$verdict"
elif [ -z "$verdict" ]; then
  echo "SCAN FAIL: no verdict from the simulation, see $out/sim.log"
else
  echo "SCAN FAIL: chain trace"
fi
exit 1
