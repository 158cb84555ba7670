# sourced by ci.sh and signoff_all.sh: every step runs even after a failure, and finish counts them
export TMPDIR=/tmp TERM=${TERM:-xterm}
[ "${TERM}" = dumb ] && export TERM=xterm

mkdir -p "${step_logs}"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== ${name}"
  local start=$SECONDS
  if "$@" > "${step_logs}/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "   FAIL in $((SECONDS - start)) s, last lines of ${step_logs}/${name}.log:"
    tail -n 30 "${step_logs}/${name}.log" | sed 's/^/   | /'
  fi
}

finish() {
  echo "failed steps:${failures:- none}"
  echo "${passed} passed, ${failed} failed"
  [ "${failed}" -eq 0 ]
}
