#!/usr/bin/env bash
# openroad.sh SCRIPT [STAGE]
# The timing report of STAGE runs in a session of its own, on the database as written.
set -euo pipefail
openroad -exit -no_init -threads "$THREADS" "$1"
if [ $# -gt 1 ]; then
  FLOW_STAGE=$2 openroad -exit -no_init -threads "$THREADS" flow/report.tcl
fi
