#!/bin/sh
# usage: power_fault.sh ACTIVITY_DIR FAULT_DIR
# an idle window whose activity is the full-load window's, with the last lane never parked
set -e
mkdir -p "$2"
cp "$1/window.load.saif" "$2/window.load.saif"
cp "$1/window.load.saif" "$2/window.idle.saif"
cp "$1/rtl.figures" "$2/rtl.figures"
sed 's/^\(power_idle: .* parked \)1/\10/' "$1/rtl.log" > "$2/rtl.log"
