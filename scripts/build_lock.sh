#!/bin/sh
# usage: build_lock.sh LOCK_FILE MAKE_PID
# Prints "ok" once this make holds the lock, or the holder's process id. The
# lock is held by a child that waits for the make to end, since the shell
# that make runs for $(shell) ends at once.
lock=$1
owner=$2
exec 9>>"$lock"
if ! flock -n 9; then
  cat "$lock.pid" 2>/dev/null || echo unknown
  exit 0
fi
echo "$owner" > "$lock.pid"
(
  while kill -0 "$owner" 2>/dev/null; do
    sleep 1
  done
) </dev/null >/dev/null 2>&1 &
echo ok
