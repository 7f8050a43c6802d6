#!/bin/bash
# The steps of continuous integration, each counted as passed or failed
set -uo pipefail
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

step "function checks" make bench FUNCTION_CHECKS=lock,design,bench

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
