#!/bin/sh
# usage: build_lock.sh LOCK_FILE MAKE_PID
# Prints "ok" once this make holds the lock, or the holder's process id. The
# lock is held by a child that waits for the make to end, since the shell
# that make runs for $(shell) ends at once.
lock=$1
owner=$2
exec 9>>"$lock"
if ! flock -n 9; then
  holder=$(cat "$lock.pid" 2>/dev/null)
  if [ -n "$holder" ] && kill -0 "$holder" 2>/dev/null; then
    echo "$holder"
    exit 0
  fi
  # The make before has ended, and its child lets go within a second.
  if ! flock -w 5 9; then
    echo "${holder:-unknown}"
    exit 0
  fi
fi
echo "$owner" > "$lock.pid"
(
  while kill -0 "$owner" 2>/dev/null; do
    sleep 1
  done
) </dev/null >/dev/null 2>&1 &
echo ok
