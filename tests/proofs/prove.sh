#!/bin/sh
# Proves a mutant equal to the RTL at its module's ports: tests/proofs/prove.sh NAME
set -e -f

name=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/proofs/$name
tracker_files="rtl/msc_clock_gate.v rtl/models/fakeregfile_128x64.v rtl/msc_sram_128x64.v rtl/msc_find_first.v rtl/msc_tracker.v"
parameters=
compare=ports
engine="abc pdr"
depth=2

# Mutants of the sign-off draws, each as an edit of one RTL file, and their bad inputs
case $name in
  station_gate)
    module=msc_data_path
    files="rtl/msc_clock_gate.v rtl/msc_data_path.v"
    edit='/u_station_gate (/,/);/ s/(request_load | reset)/(1'"'"'b1)/'
    compare=station_gate_miter.sv
    ;;
  station_gate_bad)
    module=msc_data_path
    files="rtl/msc_clock_gate.v rtl/msc_data_path.v"
    edit='/u_station_gate (/,/);/ s/(request_load | reset)/(reset)/'
    compare=station_gate_miter.sv
    ;;
  tracker_live)
    module=msc_tracker
    files=$tracker_files
    edit="0,/live <= 1'b0;/ s//live <= (entry == 68);/"
    parameters="-chparam ENTRIES 139"
    compare=registers
    skip="g_entry[68].live g_entry[*].wait_on"
    depth=1
    invariant=tracker_live_invariant.sv
    engine="smtbmc yices"
    ;;
  tracker_live_bad)
    module=msc_tracker
    files=$tracker_files
    edit="0,/live <= 1'b0;/ s//live <= (entry == 68);/; 0,/tail <= 1'b0;/ s//tail <= (entry == 68);/"
    parameters="-chparam ENTRIES 139"
    compare=registers
    skip="g_entry[68].live g_entry[68].tail g_entry[*].wait_on"
    depth=6
    invariant=tracker_live_invariant.sv
    engine="smtbmc yices"
    ;;
  *)
    echo "prove.sh: unknown mutant $name"; exit 2
    ;;
esac

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# Original and mutant, flattened, with the clock gates turned into enables
sed -e "$edit" -e "s/^module $module\b/module mutant/" "$root/rtl/$module.v" > mutant.v
if cmp -s "$root/rtl/$module.v" mutant.v; then
  echo "prove.sh: the edit for $name changed nothing"; exit 2
fi

for side in original mutant; do
  sources=""
  for file in $files; do
    if [ $side = mutant ] && [ $file = rtl/$module.v ]; then
      sources="$sources mutant.v"
    else
      sources="$sources $root/$file"
    fi
  done
  top=$module
  [ $side = mutant ] && top=mutant
  yosys -q -l $side.log -p "read_verilog -lib $root/tests/proofs/clock_gate_box.v; \
    read_verilog -sv $sources; hierarchy -top $top $parameters; proc; chformal -remove; \
    flatten; opt_clean; rename $top $side; write_json $side.json"
  python3 "$root/tests/proofs/ungate.py" $side.json $side.ungated.json
done

# Compare bit for bit at the ports, where the slice reads them, or register by register
case $compare in
  ports)
    design="read_json original.ungated.json
read_json mutant.ungated.json
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter"
    sources="original.ungated.json mutant.ungated.json"
    ;;
  registers)
    yosys -q -l expose.log -p "read_json original.ungated.json; read_json mutant.ungated.json; \
      memory_map; opt_clean; expose -dff -shared original mutant; write_rtlil exposed.il; blackbox original mutant; write_json ports.json"
    skips=""
    for port in $skip; do skips="$skips --skip=$port"; done
    python3 "$root/tests/proofs/miter.py" ports.json miter.sv $skips \
      --invariant "$root/tests/proofs/$invariant"
    design="read_rtlil exposed.il
read_verilog -sv -formal miter.sv
hierarchy -top miter
proc
flatten"
    sources="exposed.il miter.sv"
    ;;
  *)
    cp "$root/tests/proofs/$compare" miter.sv
    design="read_json original.ungated.json
read_json mutant.ungated.json
read_verilog -sv -formal miter.sv
hierarchy -top miter
proc
flatten"
    sources="original.ungated.json mutant.ungated.json miter.sv"
    ;;
esac

cat > proof.sby <<SBY
[options]
mode prove
depth $depth

[engines]
$engine

[script]
$design
memory_map
setundef -undriven -init -zero

[files]
$(echo $sources | tr ' ' '\n')
SBY

sby -f proof.sby
