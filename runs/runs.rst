Runs
====

One row for each run that decided something. Slack is at the slow corner in
mode ``func``, in ns. A dash means the run did not reach that stage.

=== ============================ ======== =========== ======= ======== ======== ====== ===========
Run Stage reached                Commit   WNS         TNS     Hold     Overflow DRC    Area (um2)
=== ============================ ======== =========== ======= ======== ======== ====== ===========
001 synthesis at W = 3, 5, 7, 9  ee428ec  +0.06 (est) 0 (est) -        -        -      1,320,181
002 detailed placement, W = 3    3949c66  +0.965      0       +0.101   -        -      1,477,852
=== ============================ ======== =========== ======= ======== ======== ====== ===========
