#!/usr/bin/env bash
# The engine's Liberty at one corner (SS, TT or FF) as release 1.0 delivered
# it, from the commit that renewed the committed views: the model writer's
# arcs alone
set -euo pipefail
corner=$1
git show 656f419:views/tgen_engine/tgen_engine_${corner}.lib
