# Step counting shared by the CI and sign-off scripts: each step runs, a failure is counted, and the
# script goes on.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL"
    fi
}

summary() {
    echo "$1: failed:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
