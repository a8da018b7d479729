#!/usr/bin/env bash
# Release run: every release step of the five levels in one checkout, started as soon as what it
# reads is built, with at most HEAVY runs at a time that hold a top in memory (a top's sign-off run,
# chain or release bars, or a power-window run), none started with less than MIN_FREE_GB of memory
# available or within STAGGER seconds of the last, and none at all with less than MIN_DISK_GB of
# disk free at the start. A top's sign-off held 9.3 GB in release 1.3's run, which lost one to the
# kernel's out-of-memory killer when three tops, two tiles and the power runs shared 47 GB; in 1.4's,
# a third top starting beside two tops and two tile runs left 2.6 GB, since a top's first quarter
# hour (its simulators' builds) holds the most, and the disk filled with old builds beside the run.
#
# Usage: scripts/release_run.sh "release 1.4"   (run from the checkout's top folder)
# Each step's output goes to LOGS/STEP.log, and LOGS/steps.txt lists each step's start, exit,
# minutes and end (UTC). The script exits non-zero if any step failed.
set -u
name=${1:?usage: scripts/release_run.sh RUN_NAME}
LOGS=${LOGS:-build/logs/release_run}
HEAVY=${HEAVY:-3}
MIN_FREE_GB=${MIN_FREE_GB:-16}
MIN_DISK_GB=${MIN_DISK_GB:-60}
STAGGER=${STAGGER:-900}
CHAIN_THREADS=${CHAIN_THREADS:-7}
TOP_THREADS=${TOP_THREADS:-4}
TILE_THREADS=${TILE_THREADS:-2}
POWER_THREADS=${POWER_THREADS:-2}
POLL=${POLL:-30}
disk_gb=$(df -BG --output=avail . | tail -1 | tr -dc 0-9)
if [ "$disk_gb" -lt "$MIN_DISK_GB" ]; then
    echo "release run: $disk_gb GB of disk free, at least $MIN_DISK_GB needed"; exit 1
fi
mkdir -p "$LOGS"
steps=$LOGS/steps.txt
echo "commit $(git rev-parse HEAD) run '$name' started $(date -u)" >> "$steps"

declare -A pid state
failed=0

start() { # step, command...
    local label=$1; shift
    echo "$label started $(date -u +%H:%M)" >> "$steps"
    ( t0=$(date +%s); "$@" > "$LOGS/$label.log" 2>&1; rc=$?
      echo "$label exit $rc minutes $(( ($(date +%s) - t0 + 59) / 60 )) ended $(date -u +%H:%M)" >> "$steps"
      exit $rc ) &
    pid[$label]=$!; state[$label]=running
}

# a step's state: waiting, running, passed or failed
poll() {
    local label
    for label in "${!pid[@]}"; do
        if [ "${state[$label]}" = running ] && ! kill -0 "${pid[$label]}" 2>/dev/null; then
            if wait "${pid[$label]}"; then state[$label]=passed; else state[$label]=failed; failed=1; fi
        fi
    done
}
is() { [ "${state[$1]:-waiting}" = "$2" ]; }
ended() { is "$1" passed || is "$1" failed; }

# the chain's sign-off run of LEVEL has started, so its layout is built
chain_started() { pgrep -f "run signoff/$1\\.toml .*--record" > /dev/null || [ -s "build/signoff/$1/report.json" ]; }
# runs that hold a top: every sign-off run of a top, and the power-window steps
# A run shows as several processes (its shell, its workers), so runs are counted by their folder.
heavy_now() {
    local n
    n=$(ps -eo args | grep -oE "run signoff/pmd_top(_eco|_1200)?\.toml .*--out [^ ]+" \
        | sed 's/.*--out //' | sort -u | wc -l)
    for label in power-windows-1200 power-windows-base; do is "$label" running && n=$((n + 1)); done
    echo "$n"
}
free_gb() { awk '/MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo; }
last_heavy=0
room() { [ "$(heavy_now)" -lt "$HEAVY" ] && [ "$(free_gb)" -ge "$MIN_FREE_GB" ] \
    && [ $(( $(date +%s) - last_heavy )) -ge "$STAGGER" ]; }

start signoff make THREADS="$CHAIN_THREADS" signoff
seen_heavy=0
while :; do
    poll
    # a chain's own top starting counts for the stagger too
    now_heavy=$(heavy_now)
    [ "$now_heavy" -gt "$seen_heavy" ] && last_heavy=$(date +%s)
    seen_heavy=$now_heavy
    # tiles under the release bars, once the chain has built their layouts and views
    if is release-pmd_tile_1200 waiting && chain_started pmd_tile_1200; then
        start release-pmd_tile_1200 make THREADS="$TILE_THREADS" release-level-pmd_tile_1200; fi
    if is release-pmd_tile waiting && chain_started pmd_tile; then
        start release-pmd_tile make THREADS="$TILE_THREADS" release-level-pmd_tile; fi
    # tops under the release bars, once the chain's own run of the top has started (the layout is
    # built and the tile's run, which the levels check reads, has ended), one at a time
    for level in pmd_top_1200 pmd_top pmd_top_eco; do
        if is "release-$level" waiting && chain_started "$level" && room; then
            start "release-$level" make THREADS="$TOP_THREADS" "release-level-$level"; last_heavy=$(date +%s); break; fi
    done
    if ended signoff; then
        if is handoff waiting; then start handoff make THREADS=2 HANDOFF_RUN="$name" handoff; fi
        if is notes waiting && is handoff passed; then
            start notes make HANDOFF_RUN="$name" handoff-notes handoff-notes-1200; fi
        if is pictures waiting && ended notes; then
            start pictures make picture-tile picture-top picture-eco picture-tile-1200 picture-top-1200 picture-spares-1200; fi
        for part in 1200 base; do
            if is "power-windows-$part" waiting && room; then
                start "power-windows-$part" make POWER_THREADS="$POWER_THREADS" "power-windows-$part"
                last_heavy=$(date +%s); break; fi
        done
        if is gate-duty waiting && ended power-windows-1200 && ended power-windows-base; then
            start gate-duty make gate-duty; fi
    fi
    # a release level whose chain run never started (the chain failed before it) cannot run
    if ended signoff; then
        for level in pmd_tile pmd_tile_1200 pmd_top pmd_top_1200 pmd_top_eco; do
            if is "release-$level" waiting && ! chain_started "$level"; then
                echo "release-$level not started: the chain's run of $level never started" >> "$steps"
                state[release-$level]=failed; failed=1; fi
        done
    fi
    all=1
    for label in signoff release-pmd_tile release-pmd_tile_1200 release-pmd_top release-pmd_top_eco \
        release-pmd_top_1200 handoff notes pictures power-windows-1200 power-windows-base gate-duty; do
        ended "$label" || all=0
    done
    # a step whose inputs failed never starts: stop once nothing runs and nothing can start
    if [ $all -eq 0 ] && ended signoff; then
        running=0; for label in "${!state[@]}"; do is "$label" running && running=1; done
        if [ $running -eq 0 ] && is handoff failed; then all=1; fi
    fi
    [ $all -eq 1 ] && break
    sleep "$POLL"
done
echo "all ended $(date -u), failed=$failed" >> "$steps"
exit $failed
