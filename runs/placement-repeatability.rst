Placement repeatability
=======================

Runs close-cnu2 and clean-cnu2 were built from the same netlist and the same floorplan database
(equal SHA-1 of ``1_synth.odb``, ``2_floorplan.odb`` and ``3_2_place_iop.odb``), yet their global
placements differ. Both ran ``3_3_place_gp`` at 8 threads with the flow's settings. Their logs match
through the first timing-driven pass at Nesterov iteration 287 and its repair_design table (210
cells resized, 9,457 buffers in 1,192 nets). They part in the rebuffer table that follows it:

.. code-block:: text

      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
       51500 |     -0.2% |    1746 |     2562 |     52039
       61800 |     -1.0% |    5840 |     4317 |     41739     close-cnu2
       61800 |     -1.1% |    5840 |     4315 |     41739     clean-cnu2

From there the two placements go their own ways. Close-cnu2 finished global placement at iteration
1,541 and clean-cnu2 at iteration 830. We wanted to know whether the step repeats on equal inputs,
or whether a thread race or the address layout can change it.

Cause
-----

The step repeats. The two runs did not read the same constraints, which the SHA-1 of the databases
does not show. Clean-cnu2's ``2_floorplan.sdc`` has 20 lines more than close-cnu2's, the 23 ps hold
uncertainty at the macro clock pins that the flow constraints gained after close-cnu2 was built.
Nothing else in the two files differs.

Those lines also change setup. STA lets a pin's own clock uncertainty replace the clock's, and since
the pins are given a hold value only, setup at the 20 macro clock pins is checked with no
uncertainty at all instead of 30 ps. We timed one macro input on ``3_2_place_iop.odb`` with each
file (slow corner, placement parasitics):

.. code-block:: text

   close-cnu2 constraints
    -30.0  970.0   clock uncertainty
           970.0 ^ u_message_bank_0.u_sram/clk (fakeram_256x128)
           697.8   slack (MET)

   clean-cnu2 constraints
          1000.0 ^ u_message_bank_0.u_sram/clk (fakeram_256x128)
           727.8   slack (MET)

The repair_design pass is driven by slew, capacitance and wire length rather than by slack, so its
table matches. The rebuffer pass chooses its buffer trees by setup slack, so the nets into the
macros get other trees, and the placement moves apart from the first of them. Run c below rebuilt
close-cnu2's database, byte for byte, from close-cnu2's constraints. Which nets the rebuffer pass
treated differently was not traced.

Note that this is a fault of the flow constraints and not only of the comparison. Global placement
has timed setup at the macro pins 30 ps more optimistically than intended since the hold lines were
added. We measured this on the placement input with ideal clocks only. The steps after the tree read
the same lines (``4_cts.sdc`` and ``5_1_grt.sdc`` of clean-cnu2 carry all 20), so their setup repair
at the macro pins is probably optimistic by the same amount, which was not measured. Sign-off times
each mode with its own file and is not affected.

Runs
----

Each run copied ``3_2_place_iop.odb``, ``2_floorplan.sdc`` and ``clock_period.txt`` from clean-cnu2's
results (run c took close-cnu2's ``2_floorplan.sdc`` instead) into a folder of its own and ran the
step alone from the repository, with the Makefile's ORFS variables:

.. code-block:: text

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<folder> NUM_CORES=8 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' do-3_3_place_gp

Address-space randomization was on (``kernel.randomize_va_space`` = 2) for every run, and the
machine was running other jobs beside them.

===========  ===============  =======  ========  =======  =========
Run          Constraints      Threads  Start     Elapsed  Peak (MB)
===========  ===============  =======  ========  =======  =========
close-cnu2   close-cnu2       8                  8:06     2,450
clean-cnu2   clean-cnu2       8                  8:02     2,445
release run  as clean-cnu2    8                  9:05     2,444
a            clean-cnu2       8        09:24:54  8:50     2,448
b            clean-cnu2       8        09:33:55  8:02     2,446
c            close-cnu2       8        09:42:09  10:34    2,445
===========  ===============  =======  ========  =======  =========

The release run is the ``3_3_place_gp`` step of the current ``make signoff``. It was read, not
rerun, and its log and the SHA-1 prefix that ORFS prints for its database were compared.

Comparison
----------

Each database was dumped with ``openroad -python`` to a sorted list of instance name, master,
location, orientation and status, and the lists were compared instance by instance. A buffer that
the placer inserts is named in the order of insertion, so in two different placements one name can
stand for two different buffers. The moved count takes every name found in both databases
with a new location or orientation, and the figure in parentheses counts the instances of the
input database alone. HPWL is the sum of the pin bounding boxes of the signal nets in the written
database, after the scan stitch, so it is higher than the placer's own final figure.

=========================  ===========  ===================  =================  ==================  =======================
Pair                       Database     Instances            Moved (input)      Largest input move  HPWL (um)
=========================  ===========  ===================  =================  ==================  =======================
b and a                    same SHA-1   121,676 in both      0 (0)              none                1,035,939 in both
a and clean-cnu2           same SHA-1   121,676 in both      0 (0)              none                1,035,939 in both
release and clean-cnu2     same prefix  not dumped           not dumped         not dumped          not dumped
c and close-cnu2           same SHA-1   121,928 in both      0 (0)              none                1,040,916 in both
close-cnu2 and clean-cnu2  differ       121,928 and 121,676  111,780 (101,172)  120.2 um            1,040,916 and 1,035,939
=========================  ===========  ===================  =================  ==================  =======================

In the last row 252 instances exist in close-cnu2 alone and 5,479 common names carry another
master. The largest move of an input instance is 120.2 um (``_113166_``) and the median is 2.8 um.
The logs of a, b, clean-cnu2 and the release run are identical once run times and folder names are
masked, and so are the logs of c and close-cnu2. The scan chain report of a matches clean-cnu2's.

Condition
---------

On equal inputs, global placement repeats bit for bit at 8 threads with address-space randomization
on. Four runs on clean-cnu2's inputs wrote the same database (SHA-1 ``69f268eb...``), and run c wrote
close-cnu2's database (``bdeba2df...``) from close-cnu2's constraints. The difference between the
two runs therefore comes from the constraint change, and we found nothing in the tools that varies
from run to run.

Fix
---

Placement needs no pinned setting and no ``setarch -R`` to repeat. Two changes would help the flow:

- The macro pins should keep the clock's setup uncertainty beside their own hold value, for example
  ``set_clock_uncertainty -setup 30 $macro_clock_pins`` next to the hold line in the flow
  constraints. This will change the placement of later runs.
- A comparison of two runs should hash the constraints that a step reads (``2_floorplan.sdc``) as
  well as its database before a difference is put down to the tools.

Neither is in the flow yet.

Not checked
-----------

- Other thread counts were not run, since the runs at 8 threads repeated. Repeatability is shown at
  ``NUM_CORES`` = 8 only, and a run at another count may well place differently.
- Runs under ``setarch -R`` were not made, since the runs with randomization on already repeated.
- Global placement has no seed of its own. ``global_placement`` lists no seed option in the
  installed OpenROAD, and ORFS passes ``OR_SEED`` only to detailed route.
- Only ``3_3_place_gp`` was checked. Resizing, detailed placement, the clock tree and routing were
  not rerun for repeatability.
- The release run's database was not dumped. Its match rests on the 20-digit SHA-1 prefix in its log.
