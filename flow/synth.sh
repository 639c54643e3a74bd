#!/usr/bin/env bash
set -euo pipefail

out=$1
shift
mkdir -p "$out"
datdir=$(yosys-config --datdir)

# Yosys 0.69 crashed once in a worker thread of opt_clean and once wrote a
# netlist without two table banks, both under heavy load, so it runs on one thread.
export YOSYS_MAX_THREADS=1

yosys -l "$out/synth.log" -p "
  read_slang -v $datdir/ecp5/cells_bb.v $* --top jolof_top
  synth_ecp5 -top jolof_top -nowidelut -json $out/jolof.json
  tee -o $out/stat.txt stat
" > /dev/null
