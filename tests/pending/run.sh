#!/bin/bash
# Pending rows hold the project's checks to their recorded figures: each case
# below must give the status that it names.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect() {
  local want=$1
  shift
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL: exit $got, expected $want: $*"
    sed 's/^/  /' "$work/out.txt"
    status=1
  else
    echo "ok (exit $got): $(tail -n 1 "$work/out.txt")"
  fi
}

# ROWS
cat > "$work/pending" <<'ROWS'
stage_margins  [held: endpoints=2 excess_ps=25.7 untimed=0] two endpoints over their margins
slack_correlation  195 of 200 within 30 ps, with no held clause
floorplan_unit_density  [held: ready_set=62.5 regs=57.7] regions over 55%
clock_skew  [held: skew_ps=31.7] [held: skew_ps=30] two clauses
ROWS
check="python3 scripts/pending_figure.py --pending $work/pending"

# FIGURE AGAINST ROW
expect 0 $check --key stage_margins endpoints=2 excess_ps=25.7 untimed=0
expect 0 $check --key stage_margins endpoints=1 excess_ps=3.0 untimed=0
expect 1 $check --key stage_margins endpoints=3 excess_ps=25.7 untimed=0
expect 1 $check --key stage_margins endpoints=2 excess_ps=410 untimed=0
expect 1 $check --key stage_margins endpoints=2 excess_ps=25.7 untimed=1
expect 1 $check --key stage_margins endpoints=2 excess_ps=25.7
expect 1 $check --key stage_margins endpoints=2 excess_ps=25.7 untimed=0 skew=1
expect 1 $check --key stage_margins endpoints=two excess_ps=25.7 untimed=0
expect 1 $check --key stage_margins
expect 1 $check --key slack_correlation outside=5 worst_ps=41.4
expect 1 $check --key clock_skew skew_ps=1
expect 1 $check --key queue_count count=1

# UNIT DENSITY
# Units at or under the 55% target need no figure in the row.
density="$check --key floorplan_unit_density --limit 55"
expect 0 $density ready_set=62.5 regs=57.7 issue=41.0
expect 0 $density ready_set=60.1 regs=54.0 issue=41.0
expect 1 $density ready_set=62.6 regs=57.7 issue=41.0
expect 1 $density ready_set=62.5 regs=57.7 issue=55.2
expect 1 $density ready_set=62.5 issue=41.0

# STAGE MARGINS
# Two endpoints lose 90 ps from the tree against its 80 ps margin. A third,
# which loses 490 ps, makes the report worse than its row.
printf 'a/D -10\nb/D -5\nc/D 20\n' > "$work/final.txt"
printf 'a/D 80\nb/D 85\nc/D 30\n' > "$work/cts.txt"
stage="python3 scripts/stage_slack.py --final $work/final.txt --stage cts=$work/cts.txt --margin cts=80 --count 3 --report $work/stage.rpt"
expect 0 $stage --pending "$work/pending"
printf 'a/D 80\nb/D 85\nc/D 510\n' > "$work/cts.txt"
expect 1 $stage --pending "$work/pending"
expect 1 $stage --pending /dev/null

if [ "$status" -eq 0 ]; then
  echo "PASS pending rows"
else
  echo "FAIL pending rows"
fi
exit $status
