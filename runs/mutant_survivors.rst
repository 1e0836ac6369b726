Mutant survivors
================

The first draws at 48 columns left three survivors at each level, with both
bars met. Each was read against the RTL and the interface specification. Two
got directed tests that catch them. Three change nothing that a port shows,
for the reasons below. One stays a survivor.

==========  ===================================================  =======================================
Level       Mutant                                               Outcome
==========  ===================================================  =======================================
tile        ``u_ring_core_sync.first_stage`` stuck at 1          caught by ``resets``
tile        lane 1 marker store entry 3 gate enable stuck at 1   caught by ``drops``
tile        ``u_lane3.u_ring_node.sample`` load enable stuck     not observable at the ports
lane        ``busy_count != 0`` inverted                         not observable at the ports
lane        ``!rst_n`` inverted in the output word gate enable   not observable at the tile's ports
lane        ``lane_row_open`` stuck at 1                         survivor, no test yet
==========  ===================================================  =======================================

Caught
------

The ring copy of the core reset released one ring edge early is caught by
the ``resets`` section "first core-register word served after the ring
copy's release". It sends two writes to lane 0's node back to back, timed
from the release of ``rst_n``, and expects the first unserved and the second
served. Note that the interface specification only bounds this release
(eight ring cycles), so the test holds the design to the exact delay of its
synchroniser, hold stage and distribution registers, which the plan states.

The marker store entry whose gate is always open is caught by the ``drops``
section "lane 1 markers held behind a lane 0 burst": four rows each leave a
lane 1 marker waiting behind a lane 0 burst, so all four store entries hold a
marker. With the mutant, entry 3 is rewritten every cycle and the merger
drops lane 1's next-row events::

   expected event class 1 row 4 column 49 sum 350, seen end of row 4

Not observable
--------------

* ``sample`` is read only while ``sample_valid`` is high, and then
  ``read_sample`` cannot change, because a new handshake needs the node idle.
  Loading it every ring cycle gives the same value whenever a read collects
  it.
* With the busy compare inverted the pipeline's clock gate stays open after
  reset, as in test mode. Every register on that clock is a flag that reset
  clears and that stays 0 while no beat enters, or data used only beside such
  a flag, so the open clock only reloads values that nothing reads.
* With the reset term of the output word gate inverted, ``cand_data`` keeps a
  stale value through a reset. ``cand_valid`` is reset and the gate opens
  with every send, so the word is right in every cycle in which
  ``cand_valid`` is high, and the tile takes ``cand_data`` only then.

Survivor
--------

With ``lane_row_open`` stuck at 1, a row cut after lane 1's last captured
beat makes lane 1 send a second marker for a row it has already ended. The
merger treats a second marker of its oldest row as seen and discards a
marker of a retired row, so the only trace is one extra word through lane
1's skid buffer, which can delay lane 1's later candidates by a cycle under
contention. That could move a candidate across a list deadline, so this is
a judgement and not a proof, and the mutant is listed as a survivor until a
test pins a candidate at the deadline's edge.

Figures
-------

From ``signoff run --only lock,design,bench,mutants -j 4`` on the working
tree of this change:

=======  ==================  ======================  ===============
Level    All (bar 26 of 30)  Control (bar 14 of 20)  Mutant run time
=======  ==================  ======================  ===============
tile     30 of 30            19 of 20                151 s
lane     29 of 30            18 of 20                89 s
=======  ==================  ======================  ===============
