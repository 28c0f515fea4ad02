Run 031: a clean make signoff of release 1.2 and ECO 1, stopped before its ECO stage
=====================================================================================

Run 031 was the first clean run of release 1.3: ``make signoff`` from a fresh clone of commit 58faaec with an
empty build folder, meant to build release 1.2, then ECO 1 on its routed block, and judge both. It started at
03:12 and was stopped at 04:48, 96 minutes in, while release 1.2's own ECO stage (``flow/eco.tcl``) was in its
detailed route. No stage of ECO 1 had started and no sign-off ran, so the run gave no verdict.

It was stopped because the same ECO stage, run beside it on run 030's build of release 1.2
(``runs/030_eco1_trials.rst``), stalled in its detailed route. After the route of the touched nets stopped on
DRT-1231, the route of every signal net in the same session went from 47,010 violations to 16,234 after its
second pass and only to 10,093 after its eighth, where the release's own ECO stage reaches 0 on the same block
in nine passes. Run 031 carried that stage unchanged and would have met the same stall, with hours of routing
and no verdict at its end, so it was stopped. A route of every signal net in a session of its own, from the
stage's global-route database, read 39,461, 8,685 and 6,704 violations after three passes, 156 of them M1
spacing, which points at the legalization: the stage placed new cells against their neighbours, where the
release's ECO stage keeps a site free on each side. The stage now does the same and routes every signal net at
once. That fix has not been run yet.

This is the first of the two clean runs that the job allows.

================================  ============================================================
commit                            58faaec
started, stopped                  03:12, 04:48 (96 minutes)
stage reached                     release 1.2 ``7_route`` written, ``flow/eco.tcl`` running
verdict                           none
================================  ============================================================
