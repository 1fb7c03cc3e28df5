Testbench of release 1.2: surviving mutants of 1.1 and GROUP_MODE value 3
=========================================================================

Three mutants survived the 1.1 sign-off because the testbench never asked
the question that would show them. We wrote the missing cases from the
specification and ran them on the frozen design, then wrote the test patch
of the metal-only change eco1 and ran it on both the patched RTL and 1.1.

New cases on the frozen design
------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what must happen
     - mutant
   * - lone lane 5 stops its clock for 150 ns while its build-out counts
     - errors
     - loss of signal, no word sent, the lane released one hyperframe later
     - 109
   * - lanes 1 and 2 lose their signal while they run alone
     - resets
     - each stops within the loss-of-signal time and the others go on
     - 110
   * - lane 6 loses its signal alone and in its running pair
     - errors, rejoin
     - it stops within the loss-of-signal time; in the pair it holds no start
       when lane 7's start is due, so it stays out and reads armed
     - 110
   * - output of lone lanes at zero build-out, cycle by cycle
     - workload, errors, resets
     - each payload word is granted on the cycle the model's latency steps
       give (7 core cycles after the last word it needs is written), by
       round robin, with overhead words yielding to due payload
     - 112
   * - lanes of a group released together
     - all
     - they leave on one core cycle
     - (none)

The checkers now take the groups from the model hyperframe by hyperframe,
so a run can change ``GROUP_MODE`` on the way.

The cycle check accepts one case a cycle early: a word right behind one
that arbitration held back (12 words in the workload run). The
specification's pacing rule ("the delayed count of held words") allows
both readings, so we left it open rather than pin the RTL's choice.

function-1 (``signoff run signoff/hilo_fhm.toml --only function``, frozen
RTL at d5386a1):

::

    bench      5 of 5 runs pass, 39.2 s of simulation
    coverage   lines 100 % (840 of 840), branches 100 % (354 of 354)
    mutants    all: 93.3 %, 28 of 30 caught
               control: 95 %, 19 of 20 caught (2 others proved equivalent, 2 set aside)
    gatesim    could not run: no netlist in that build folder (judged in signoff-6)

.. list-table::
   :header-rows: 1

   * - mutant
     - 1.1 (signoff-5)
     - 1.2 bench (function-1)
   * - 109 (lane 5 keeps counting when it loses its start)
     - survived
     - caught by errors
   * - 110 (lane 6 stays active with loss of signal)
     - survived
     - caught by errors
   * - 112 (lane 5's prefetch write-through off)
     - survived
     - caught by workload
   * - 12, 27, 113
     - survived
     - survived, for the reasons in the README

No new case failed on the frozen design, so no fault of 1.1 was found and
``signoff/pending`` has no entry for it.

The coverage exclusion of the group state machine's fourth code could not
be narrowed on the frozen RTL. The sign-off command matches the text
against the code of a line only (a probe with the file and line number
matched nothing), and both the state machine's arm and the mode decode's
arm read ``default: begin``. In the patched RTL the decode has four
explicit arms, so there the same text matches the state machine's arm alone.

Test patch of eco1
------------------

``eco/eco1/test.patch`` changes the bench, the model and the scan and reset
checks' expected ID (0x4846_4D02). The groups run puts radio 1 in value 3:
lanes 4 and 5 form a pair with lane 5 100 ns behind, build-out 1500 on lane
4 and 600 written for lane 5 (which the pair must ignore), and lanes 6 and
7 are released alone. The rejoin run takes radio 0 from its group of four
into value 3 (lanes 0 and 1 a pair 30 ns apart, build-out 100 on lane 0 and
300 on lane 1), lets lane 3 lose its signal and rejoin alone while the pair
and lane 2 go on, and then leaves value 3 for single lanes. Every lane of
radio 0 must re-arm at each change, lanes 2 and 3 included, while any
restart of radio 1 fails the run. All runs keep their length.

On the patched RTL all five runs pass in the simulator and in Verilator,
and the eco1 sign-off's lock, design and bench checks pass (18 of 18,
39.4 s). On 1.1 the patched bench fails in the value-3 group checks, on the
frozen RTL and on the routed 1.1 netlist (four-state gate simulation with
the kit's cell models, groups 7 min and rejoin 20 min of wall time) alike:

::

    groups:
    BENCH FAIL 73.3 ns: register 0x000 reads 0x48464d01, expected 0x48464d02
    BENCH FAIL 144054.0 ns: group of lane 4: hyperframe 3 starts 794 cycles apart
    BENCH FAIL 144054.0 ns: group of lane 4: hyperframe 2 start of lane 5 left 631.0 cycles after its first bit, build-out 1500
    BENCH FAIL 144054.0 ns: group of lane 4: hyperframe 3 start of lane 5 left 629.5 cycles after its first bit, build-out 1500
    rejoin:
    BENCH FAIL 335296.1 ns: group of lane 0: lanes released at hyperframe 4 at least 228 cycles apart
    BENCH FAIL 335296.1 ns: group of lane 0: hyperframe 4 starts 227 cycles apart
    BENCH FAIL 335296.1 ns: group of lane 0: hyperframe 4 start of lane 1 left 332.7 cycles after its first bit, build-out 100

On the RTL, workload and resets fail only in the ID read and errors passes;
those three runs were not simulated on the 1.1 netlist.

Not checked
-----------

Value 3 on radio 1 has about 3 us of traffic before the groups run resets
the core, so only its release and one start are judged there, and a single
lane's signal loss in value 3 is tried on radio 0 only.
