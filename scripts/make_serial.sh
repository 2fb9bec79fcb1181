#!/usr/bin/env bash
# make without parallel jobs, for the checks that make signoff runs while
# other parts run beside them; tools that call $MAKE take it as one command
exec make -j1 "$@"
