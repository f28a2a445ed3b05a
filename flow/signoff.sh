#!/bin/sh
# The whole build and sign-off of Elvas-RC (make signoff), with the levels
# overlapped:
#
#   partitions  routed (base), views of the routed database, timing ECO
#               (eco), views of the ECO variant, whole sign-off run; the
#               bank and the front end side by side at their pinned threads
#   top         every stage to the routed database once both partitions
#               have routed views (the top's branches balance to the
#               routed port registers' insertion, which the clock-tree
#               database overstates by about 40 ps), its detailed route
#               once the partitions' ECO rounds have ended, then its timing ECO
#               once both partitions' ECO views exist, a second ECO round
#               unless the first met timing, its sign-off run,
#               flat timing and the gate-level checks
#
# A top placed earlier on the partitions' clock-tree views is placed again:
# ORFS starts the top again from synthesis once the views change, as it did
# in the second rebuild (runs/rebuild-2.rst).
#
# Each level writes build/LEVEL/stage.done markers that the top waits for.
# A stage that fails ends that level's chain; the top stops at the first
# marker it cannot get, and the script fails at the end.
#
# The whole target takes longer than a working session on this machine, and
# a stop ends every run. Each stage that ends well leaves
# build/LEVEL/steps/NAME.ok, and make signoff run again on the same build/
# starts each chain at its first stage without one (a stage stopped half
# way runs again from its start: every ECO round starts from the database
# of the round before). A fresh build/ has no markers; remove
# build/LEVEL/steps to build a level again from its first stage.
set -u
cores=${PARTITION_SIGNOFF_CORES:-4}
top_cores=${TOP_SIGNOFF_CORES:-12}
mkdir -p build/rc_bank build/rc_front build/elvas_rc
rm -f build/*/*.done

# The stages that need most memory take one lock, so that no two of them run
# at once: the top's detailed route (31 GB at its peak in the second
# rebuild), the top's ECO (35 GB) and a bank ECO round (15 GB) on a 47 GB
# machine. The front end's ECO (9 GB) fits beside any of them.
heavy() {
  flock build/heavy.lock "$@"
}

note() {
  echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) $*"
}

# Run one stage of a level unless an earlier run of this script ended it
# well: step LEVEL NAME command...
step() {
  step_level=$1
  step_name=$2
  shift 2
  if [ -e build/$step_level/steps/$step_name.ok ]; then
    note "$step_level: $step_name ended well in an earlier run, not run again"
    return 0
  fi
  "$@" || return 1
  mkdir -p build/$step_level/steps
  note "$step_level: $step_name ended well" > build/$step_level/steps/$step_name.ok
}

# One partition's chain, with a marker after each stage that the top reads
partition() {
  level=$1
  note "$level: build to the routed database"
  step $level all make --no-print-directory $level-all || return 1
  step $level routed-views make --no-print-directory $level-views VARIANT=base || return 1
  touch build/$level/routed-views.done
  note "$level: timing ECO"
  lock=""
  [ $level = rc_bank ] && lock=heavy
  step $level eco-1 $lock make --no-print-directory $level-eco || return 1
  # Further rounds on sign-off's extraction of the previous round's routes
  rounds=$(eval echo \${ECO_AGAIN_$level:-0})
  round=0
  # A round whose timing run meets timing is skipped, and so are the rest
  while [ $round -lt $rounds ]; do
    round=$((round + 1))
    note "$level: ECO round $((round + 1))"
    step $level eco-$((round + 1)) $lock make --no-print-directory $level-eco-again || return 1
    if [ -e build/$level/eco-met ]; then
      note "$level: timing met before round $((round + 1)), no further round"
      break
    fi
  done
  touch build/$level/rounds.done
  # Clock gates whose enable misses setup take a faster flavour, judged on a
  # timing run of the last round (the bank's fourth round missed only its
  # fill gate's enable, by 1.3 ps, in the fifth rebuild's further stages)
  note "$level: clock-gate flavours"
  step $level eco-vt vt_step $level || return 1
  step $level eco-views make --no-print-directory $level-views VARIANT=eco || return 1
  touch build/$level/eco-views.done
  note "$level: sign-off run"
  signoff run signoff/$level.toml -D variant=eco -j $cores --record --out build/$level/signoff-full \
    > build/$level/signoff.log 2>&1
  code=$?
  tail -n 40 build/$level/signoff.log
  touch build/$level/signoff.done
  return $code
}

# The clock-gate flavour stage of a partition: a timing run of its last
# round, then the swap
vt_step() {
  signoff run signoff/$1.toml --only timing -D variant=eco -j $cores --out build/$1/signoff-vt-timing \
    > build/$1/signoff-vt-timing.log 2>&1
  make --no-print-directory $1-eco-vt SIGNOFF_OUT_$1=build/$1/signoff-vt-timing
}

# Wait for a marker of both partitions, or for a partition's chain to end
# without it
wait_for() {
  stage=$1
  for level in rc_bank rc_front; do
    while [ ! -e build/$level/$stage.done ]; do
      if [ -e build/$level/chain.end ]; then
        note "top: $level ended without $stage"
        return 1
      fi
      sleep 30
    done
  done
}

top() {
  wait_for routed-views || return 1
  note "top: every stage to the routed database on the partitions' routed views"
  step elvas_rc routed-views make --no-print-directory elvas_rc-views || return 1
  step elvas_rc grt make --no-print-directory elvas_rc-synth elvas_rc-floorplan elvas_rc-place elvas_rc-cts elvas_rc-grt \
    || return 1
  # The top's detailed route takes the memory lock only once the
  # partitions' ECO rounds have ended: the bank's chain is the longest, and
  # a route of the top between two of its rounds (66 min in the seventh
  # rebuild) delays its ECO views, and so the top's own ECO, by as much,
  # where after the rounds it runs beside the bank's clock-gate, views and
  # sign-off stages
  wait_for rounds || return 1
  note "top: detailed route"
  step elvas_rc route heavy make --no-print-directory elvas_rc-route || return 1
  step elvas_rc finish make --no-print-directory elvas_rc-finish BANK_VARIANT=base FRONT_VARIANT=base || return 1
  wait_for eco-views || return 1
  note "top: timing ECO on the partitions' ECO views"
  step elvas_rc eco-views make --no-print-directory elvas_rc-views || return 1
  step elvas_rc eco-1 heavy make --no-print-directory elvas_rc-eco || return 1
  note "top: second ECO round, unless the first met timing"
  step elvas_rc eco-2 heavy make --no-print-directory elvas_rc-eco-again || return 1
}

rm -f build/rc_bank/chain.end build/rc_front/chain.end
{ partition rc_bank; echo $? > build/rc_bank/chain.end; } > build/rc_bank/all.log 2>&1 &
{ partition rc_front; echo $? > build/rc_front/chain.end; } > build/rc_front/all.log 2>&1 &
top > build/elvas_rc/all.log 2>&1
top_code=$?
wait
status=0
for level in rc_bank rc_front; do
  code=$(cat build/$level/chain.end)
  note "$level: chain ended with $code"
  [ "$code" = 0 ] || status=1
done
note "top: build ended with $top_code"
tail -n 20 build/elvas_rc/all.log
if [ $top_code -ne 0 ]; then
  exit 1
fi

# The top's sign-off, with the gate-level checks beside it: they read the
# ECO variant's netlists, not the sign-off run's reports, and waited for the
# whole run in the fourth rebuild (runs/rebuild-4.rst). Flat timing and the
# grid's own drop check read the whole run's netlist and parasitics, so
# they follow it.
note "top: sign-off run, with the gate-level checks beside it"
( code=0
  make --no-print-directory checks CHECK_TOP_VARIANT=eco || code=1
  make --no-print-directory rc_bank-check rc_front-check elvas_rc-check || code=1
  exit $code ) > build/elvas_rc/checks.log 2>&1 &
checks=$!
signoff run signoff/elvas_rc.toml -D top_variant=eco -j $top_cores --record --out build/elvas_rc/signoff-full || status=1
note "top: flat timing and the grid's own drop check"
# The grid's own drop check runs on one thread beside flat timing (13
# minutes and 4.6 GB on route-2)
make --no-print-directory elvas_rc-grid-drop GRID_DROP_VARIANT=eco > build/elvas_rc/grid_drop.log 2>&1 &
grid_drop=$!
make --no-print-directory elvas_rc-flat || status=1
wait $checks || status=1
note "top: gate-level checks ended"
tail -n 30 build/elvas_rc/checks.log
wait $grid_drop || status=1
tail -n 12 build/elvas_rc/grid_drop.log
note "make signoff ended with $status"
exit $status
