# Shared step of the bad-input tests
# The caller sets work, passed and failed.

# Run a command and expect it to fail, pass or end either way, printing the given line
expect() {
  local want=$1 name=$2 line=$3
  shift 3
  echo "run: $name, expecting \"$line\""
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local ended=0
  case $want in
    fail) [ $status -ne 0 ] && ended=1 ;;
    pass) [ $status -eq 0 ] && ended=1 ;;
    any) ended=1 ;;
  esac
  if [ $ended -eq 1 ] && grep -qF "$line" "$work/$name.log"; then
    echo "run: $name as expected ($want)"
    grep -F "$line" "$work/$name.log" | head -3
    passed=$((passed + 1))
  else
    echo "run: $name NOT as expected (wanted $want, exit $status)"
    tail -20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}
