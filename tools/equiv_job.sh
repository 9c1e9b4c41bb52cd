#!/bin/sh
# ============================================================================
# equiv_job.sh    Job file of the equivalence check
# ============================================================================

# Usage: equiv_job.sh FOLDER TOP LIBS CLOCKS CONSTANTS BUDGET_S THREADS
# FOLDER/in holds TOP.ref.v (with its .boxes), TOP.v and the synthesis
# stages; the job is written to FOLDER/job.yaml, where eqcheck runs.

set -e
folder=$1
top=$2
libs=$3
clocks=$4
constants=$5
budget=$6
threads=$7

quoted_list() {
  first=1
  printf '['
  for item in $1; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

constant_map() {
  first=1
  printf '{'
  for item in $1; do
    [ $first -eq 1 ] || printf ', '
    printf '%s: %s' "${item%%=*}" "${item#*=}"
    first=0
  done
  printf '}'
}

{
  echo "input_paths:"
  echo "  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']"
  echo "  - ['in/$top.v', 'in/$top.ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted_list "$libs")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list "$clocks")"
  echo "constants: $(constant_map "$constants")"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
} > "$folder/job.yaml"
