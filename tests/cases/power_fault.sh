#!/bin/sh
# usage: power_fault.sh ACTIVITY_DIR FAULT_DIR
# an idle window whose activity is the full-load window's
set -e
mkdir -p "$2"
cp "$1/window.load.saif" "$2/window.load.saif"
cp "$1/window.load.saif" "$2/window.idle.saif"
