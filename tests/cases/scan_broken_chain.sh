#!/bin/bash
# Netlist copy with one scan chain broken: the scan input of one scan flop is
# moved to the output of another scan flop further down the file.
# Usage: tests/cases/scan_broken_chain.sh NETLIST COPY [FLOP_NUMBER] [SOURCE_NUMBER]
set -euo pipefail

netlist=$1
copy=$2
victim=${3:-4000}
donor=${4:-12000}
[ -s "$netlist" ] || { echo "no netlist $netlist"; exit 1; }
mkdir -p "$(dirname "$copy")"

# output net of the source flop
source_net=$(awk -v wanted="$donor" '
    /^ *SDFHx[0-9]_ASAP7_75t_/ { count++; inside = (count == wanted) }
    inside && match($0, /\.QN\([^)]*\)/) { print substr($0, RSTART + 4, RLENGTH - 5); exit }
' "$netlist")
[ -n "$source_net" ] || { echo "no scan flop number $donor in $netlist"; exit 1; }

awk -v wanted="$victim" -v source_net="$source_net" '
    /^ *SDFHx[0-9]_ASAP7_75t_/ { count++; inside = (count == wanted); if (inside) name = $2 }
    inside && match($0, /\.SI\([^)]*\)/) {
        if (substr($0, RSTART + 4, RLENGTH - 5) == source_net) exit 1
        printf "moved SI of %s from %s to %s\n", name, substr($0, RSTART + 4, RLENGTH - 5), source_net > "/dev/stderr"
        $0 = substr($0, 1, RSTART + 3) source_net substr($0, RSTART + RLENGTH - 1)
        inside = 0
        changed = 1
    }
    { print }
    END { if (!changed) exit 1 }
' "$netlist" > "$copy"
