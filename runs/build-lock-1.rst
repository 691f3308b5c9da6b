Build lock: a second make in a build folder stops
=================================================

In release-2 a second make, started in the build folder of a running
``make signoff``, rewrote the top's C0 GDS under its sign-off run and spoiled
it (Run records, release-2). Make now takes a lock on the build folder when
it starts (``scripts/build_lock.sh``, called from the Makefile at the top
level only), and holds it until it ends. Makes that it starts itself, such
as the sign-off schedule and the own checks, share it.

A make that held a folder for a few seconds, and a second make started in
the same folder while it ran::

    $ make BUILD=/tmp/locktest --eval='hold: ; sleep 15' hold &
    $ make -n picture BUILD=/tmp/locktest
    Makefile:24: *** /tmp/locktest is in use by make process 418; wait for it to end or give another BUILD.  Stop.

The second make stopped before it read any rule, with status 2, and a make
started after the first one ended ran. The lock is held by a child process
that watches the make, once a second. The first version therefore stopped
a make started within a second of the one before: ``make b1`` followed at
once by ``make eqcheck-b1`` stopped on the lock of the make that had just
ended. A make that finds the lock held by a process that has ended now waits
up to 5 s for it, and the same pair then ran.

Not tried: a make killed with ``SIGKILL``, whose watcher should let go
within a second as for any end of the make, and two makes started in the
same instant, of which ``flock`` lets exactly one through.
