#!/bin/sh
# Passes only when the check named first fails on the command that follows, and its output names
# the fault that the case plants (the second argument, a fixed string). A failure for any other
# cause, such as a missing input, does not count.
check=$1
fault=$2
shift 2
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | tail -n 5
if [ $status -eq 0 ]; then
    echo "expected failure not seen: $check passed (exit 0)"
    exit 1
fi
if ! printf '%s\n' "$output" | grep -q "^FAIL $check:"; then
    echo "expected failure not seen: no line 'FAIL $check:' (exit $status)"
    exit 1
fi
if ! printf '%s\n' "$output" | grep -qF -- "$fault"; then
    echo "expected failure not seen: $check failed, but not for the planted fault '$fault'"
    exit 1
fi
echo "expected failure seen: $check, $fault"
exit 0
