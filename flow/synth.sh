#!/usr/bin/env bash
set -euo pipefail

out=$1
shift
mkdir -p "$out"
datdir=$(yosys-config --datdir)

yosys -l "$out/synth.log" -p "
  read_slang -v $datdir/ecp5/cells_bb.v $* --top jolof_top
  synth_ecp5 -top jolof_top -nowidelut -json $out/jolof.json
  tee -o $out/stat.txt stat
" > /dev/null
