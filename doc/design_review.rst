Design review
=============

The plan of Komarno-PBC was reviewed before design work began, by working
concrete cases through it step by step: ordinary operation, limits, errors and
mode changes, and the budgets. Each fault was kept only with a case that
shows it. A second pass over the fixed plan found five more (S1 to S5). The
fixes are part of Specification and Interface.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 16 31 9 23 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next block's first vertex arrives before the close takes effect
     - In a mesh, the triangle that closes block N is followed at once by
       (c, b, d). The repeated c hits block N's entry two cycles after the
       closing beat and takes slot 125 of block N+1, which was never written.
     - Serious
     - After any triangle that may close the block, ingest holds
       ``vtx_ready`` low until the valid bits are cleared, the slot counter
       is zeroed and the next half is selected.
     - ``mesh``, a closing triangle that shares vertices with the next, at
       full input rate
   * - R2
     - One set of block parameters serves two closed blocks
     - Block N+1 closes early at end of draw while N drains, and N's remaining
       vertices are quantized with N+1's bases and shifts. A width commit
       during N+1 also changes N's length after its burst length is fixed.
     - Serious
     - The tracker holds a closed block's ranges until the lanes finish the
       block before, and each block keeps its own limits and widths (taken as
       in S3).
     - ``ring``, a short block closing while the one before drains, and a
       width commit during a block
   * - R3
     - The normal read-ahead overwrites the beat-2 read register
     - The lanes use words 16 to 20 in the second and third cycles of a
       vertex, and a read-ahead in an idle cycle reloads the same register.
     - Moderate
     - The read-ahead loads a 96-bit normal register of its own.
     - ``workload``, records compared with the model, normals included
   * - R4
     - A registered ready breaks valid and ready on AW, W and the descriptors
     - With ``axi_wready`` registered, beat 0 is still presented after its
       transfer, so the hub takes it twice and WLAST lands on the wrong beat.
       Dropping valid every other cycle instead halves the write rate.
     - Moderate
     - Each incoming ready enables its channel's output register directly.
       ``vtx_ready`` is a register computed from the next state, so it needs
       no skid buffer behind it.
     - ``backpressure``, random ready patterns on every port with a protocol
       checker
   * - R5
     - Four AWLEN bits are constant, not one
     - Bursts are at most 16 beats, so ``axi_awlen[7:4]`` is always zero.
     - Minor
     - All four bits are listed as allowed constants.
     - Sign-off structure check
   * - R6
     - A block held at overflow deadlocks
     - A held block keeps its half and the next block fills the other. A base
       applied only at a block boundary never reaches the held block, so
       ``vtx_ready`` stays low for good.
     - Serious
     - A held block counts as not started, so every new copy's base and
       limit reach it (as amended for S1).
     - ``overflow``, both halves full, then a commit, then the rest of the
       draw
   * - R7
     - An 8-cycle core reset is shorter than the status handshake it must
       clear
     - A core reset during a status request ends before the ring's
       synchronizer has seen the request fall, and the ring captures the next
       status word while it changes.
     - Serious
     - ``rst_n`` stays low for at least 40 ``clk`` cycles, a side waits for
       the acknowledge to fall before its first request, and the held transfer
       word is not reset.
     - ``sweep_config`` and ``sweep_status``, a core reset in each cycle of
       a configuration and a status transfer, at the minimum length
   * - R8
     - Handshake outputs stay valid for three cycles after the reset pin falls
     - Behind a synchronous reset and two plain flops, the valid outputs and
       ``vtx_ready`` clear three cycles late, or never if the clock stops,
       which breaks AXI4 when the hub resets on the same pin.
     - Moderate
     - Reset synchronizers assert at once and release on the clock, and their
       output gates the handshake outputs.
     - ``resets``, each reset in mid-traffic with the outputs checked in the
       same cycle
   * - R9
     - No mode covers capture timing between the two clocks
     - In capture both clocks run from the tester, while ``func`` times the
       crossings only by a maximum delay without hold.
     - Moderate
     - Each capture pulses one clock only (Specification, Test, and
       Integration notes, Scan).
     - Crossing constraints in ``func``, sign-off timing in ``func``
   * - R10
     - A synchronous reset cannot clear registers behind a closed clock gate
     - A core reset in mid-drain closes the octahedral unit's gate, its stages
       never see the reset, and stale results come out valid when the gate
       opens.
     - Moderate
     - The gate wrapper opens the gate while its domain is in reset, and
       valid bits are never gated.
     - ``resets``, a core reset in mid-drain and then a new block. Release
       1.0 (run r11): sign-off ``gatesim`` runs every case on the
       synthesized and the final netlist from three random start states and
       from all ones, and every run passes. Run r15, the fourth release 1.1
       candidate: sign-off ``gatesim`` passes its 20 items on that run's
       netlists. Run r16, the current design: 22 items pass.
   * - R11
     - Hold binds at the SRAM inputs, with no room reserved for it
     - Each input needs 63 ps at the fast corner and a scan flop gives about
       27 ps. Fixed at every pin this takes about 18,000 cells, over the 10%
       hold-cell limit.
     - Serious
     - SRAM clock pins about 40 ps ahead of their channel's registers, and
       delay cells on each write-register bit ahead of its fanout, with room
       for about 1,300 in each channel.
     - Release 1.0 (run r11), sign-off and ``make measure`` on the final
       database: hold is met at every SRAM input at every corner. The SRAM
       clocks run 11.6, 20.7 and 27.6 ps ahead of the register mean at SS,
       TT and FF, since from r07 the taps aim at 15 ps at SS to keep the
       skew the flops' own, so hold repair covers the SRAM inputs instead of
       delay cells: 1,165 hold buffers, 0.67% of the cell area, of 14,353 in
       all (8.30%, r11 breakdown). For 1.1 each SRAM clock sits behind a
       gate of its own, whose delay lies inside the tap's target, and the
       taps aim 8 ps ahead at SS, since the gates gain on the tree towards
       FF. Run r12, clock stage estimate: SRAM pins 3.8 ps ahead at SS and
       24.4 at FF, skew 69.7 ps at FF; final database: hold met at every
       SRAM input (sign-off slack) with 1,738 hold buffers there, 1.06% of
       the cell area. Run r14 (same target, ``make measure`` on its ECO
       database): SRAM pins 16.0, 28.3 and 37.8 ps ahead of the flops' mean
       at SS, TT and FF, skew 90.6 ps at FF. Run r15 aims the taps 15 ps
       behind at SS (review U1 to U10): SRAM pins 20.3 ps behind, 0.7
       behind and 12.7 ahead, inside the flops' spread at every corner;
       hold met at every SRAM input (sign-off slack) with 3,057 hold
       buffers there, 1.85% of the cell area, about four on each
       write-data bit ahead of its fanout to the four macros, as this
       finding planned, but as BUFx2 rather than delay cells. Run r16, the
       current design, with the same target and the kit's HB hold buffers
       in hold repair: SRAM pins 13.6 ps behind, 6.7 and 20.6 ahead at SS,
       TT and FF (``make measure``), hold met at every SRAM input (sign-off
       slack), and 3,519 hold buffers in all, 2.99% of the cell area.
   * - R12
     - Ring ports have no time left in scan shift
     - With ``ring_clk`` at 5 ns in ``shift`` and a 5 ns budget each way,
       every ring input and output fails setup.
     - Serious
     - The 5 ns ring budget applies in ``func`` only, and in ``shift`` every
       port has 2.0 ns each way.
     - Run r06: sign-off timing in ``shift`` on the routed database meets
       setup at every corner, with every port at 2.0 ns each way; its one
       miss is the same FF hold at vertex inputs as in ``func``.
   * - R13
     - The clock cannot enter between clusters
     - The beat-1 cluster covers the middle of the north edge. A trunk down to
       the south band and back up to the channels costs about 336 ps to the
       farthest register.
     - Moderate
     - An M6 spine over the macros at the height of the SRAM clock pins feeds
       the channels, and a trunk with reserved tracks descends the beat-1
       channel.
     - Run r06: the structure is built, in SLVT. Insertion is 457.8 ps at
       SS, 362.5 at TT and 315.6 at FF, and skew over flops and SRAM pins
       91.2, 84.3 and 85.8 ps, with extracted parasitics. Run r07, clock
       stage with placement parasitics: every flop one level below a local
       gate copy or group buffer, insertion 339.9, 283.1 and 254.8 ps,
       skew 61.9, 68.3 and 74.2 ps at SS, TT and FF. Run r09, ``make
       measure`` on the final database that ``make signoff`` builds, with
       extracted parasitics: insertion 323.2, 271.2 and 246.7 ps, skew 50.0,
       60.9 and 70.9 ps at SS, TT and FF. Closed by r09.
   * - R14
     - The grid has no M7 link, and a 40 um feed pitch misses 3% over the
       macros
     - M6 and M8 both run horizontally, so without M7 straps the upper mesh
       reaches the lower one only by chance. The macro band at about
       3 W/mm2 drops about 3.2% at a 40 um feed pitch.
     - Moderate
     - Sparse M7 straps link M6 to M8, and the grid is fed at a 30 um pitch,
       about 1.8%.
     - Run r06, sign-off ir on the routed database with the 66 feed points
       of each rail: 9.23% on VDD and 11.08% on VSS, worst at the dedupe
       SRAMs on the west edge. Cause (run r07): the current spread sideways
       on 0.12 um M5 and 0.288 um M6 straps between M7 straps 21.6 um and
       M8 straps 30 um apart, not in the vias. With dense M5 and M6 over
       the SRAMs and M7 and M8 dense and wide, the grid solves to 1.33% and
       1.79% on the r07 database (an estimate). Run r08, sign-off on the
       routed database: 1.51% and 1.73%, but its 1.088 um M7 straps broke the
       kit's 0.64 um M7 width. Run r09, the M7 metal as twice as many straps
       of 0.544 um: sign-off ir 1.62% on VDD and 1.32% on VSS on the database
       that ``make signoff`` builds. Closed by r09.
   * - S1
     - A commit moves the write address in mid-block
     - The first fix for R6 loaded a new base into the writer at once. A
       commit during a block's write moved the address in mid-block, and the
       following blocks were written back over blocks already reported.
     - Serious
     - The writer takes base and limit only between blocks, with a held block
       counting as not started, and restarts the write address only on a
       commit with its restart bit.
     - ``overflow`` and ``limits``, commits with and without the restart bit
       during a block's write and while it is held
   * - S2
     - Bus bits ordered westward
     - Every south bus had bit 0 at its east end, the reverse of the
       neighbours' order, so each bus would cross itself at the boundary.
     - Serious
     - Every bus has bit 0 at its west end and ascends eastward.
     - ``scripts/check_placed.py``, pin order and sides
   * - S3
     - A commit made while the core is idle misses the next draw's first
       block
     - A block took its settings when it started filling, as soon as a half
       was free. The block after an idle gap had therefore taken the old
       settings before a commit made in the gap arrived.
     - Moderate
     - Each block takes its limits and widths when its first beat is
       accepted, so a commit that completes before a draw governs all of it.
     - ``limits``, a commit while the core is idle and then a draw
   * - S4
     - Opening clock gates in reset overwrites a transfer word
     - The gate wrapper opens every gate while its domain is in reset (the
       fix for R10). A transfer word behind such a gate reloads during its own
       side's reset while the other side is still capturing it.
     - Serious
     - The two transfer words of the crossing are ungated registers with an
       enable multiplexer, kept off the clock gates.
     - ``scripts/check_transfer_words.py`` on the synthesized netlist: every
       flop of both words is clocked straight from its clock port. The
       ``sweep_config`` and ``sweep_status`` runs add a reset in each cycle
       of a transfer, which shows a word that changes but not a mixed
       capture.
   * - S5
     - The step never goes below one unit of the larger magnitude
     - The fixed-point unit was the unit in the last place of the larger
       magnitude and the lanes shifted right only, so a narrow range with a
       wide width got a step larger than the smallest that fits.
     - Moderate
     - The fixed-point unit is one bit below that unit, and the lanes shift
       left as well as right (Interface, Ranges and step).
     - ``special``, a block of 1-2^-12, 1-2^-24 and 1.0 at width 16 stored
       exactly at a step of 2^-27, compared with the model

The same cases confirmed the macro area and the outline, the cluster sizes,
the south pin pitch, the SRAM read path, the header deadline, the slot range,
the descriptor fields, the longest block of 202 beats and the all-unique
throughput.

Clock and test changes of release 1.1
-------------------------------------

The SRAM clock gates and the scan chains stitched in clock-group order were
reviewed before the run that builds them, against Specification and the
change alone, by working cases through the change in the same way. The
findings are T1 to T6.

.. list-table:: Findings on the 1.1 changes
   :header-rows: 1
   :widths: 5 16 31 9 23 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The gate's simulation model could move the SRAM edge a cycle late
     - A model that drives the gated clock from a non-blocking assignment
       puts the macro's edge after the registers update, so the macro takes
       the next cycle's address and data.
     - Moderate
     - The gate is an ICG cell instance, and the simulators use models made
       from its Liberty, a level latch and a continuous AND.
     - The bench passes on the RTL with the gates (sign-off bench, 14 of 14),
       and ``gatesim`` passes on the synthesized and final netlists of run
       r12 from three random starts and all ones
   * - T2
     - The re-stitch could overwrite the clock script's variables
     - The re-stitch runs in the clock script's scope, where ``groups`` and
       ``chains`` hold the SRAM taps. A later read of either would fail or
       report register groups as SRAM groups.
     - Moderate
     - The re-stitch uses names of its own (``scan_chains``,
       ``clock_groups``), and the clock script reads neither name after it.
     - Clock stage of run r12, which ran through and built the taps
   * - T3
     - The clock stage might not load the scan procedures
     - The re-stitch calls the scan procedures. If the clock stage did not
       load them, it would stop at the first call.
     - Minor
     - Every stage script loads all of the flow's procedure files through
       its setup script, and the clock stage's inputs now list the scan
       procedures, so the stage runs again when they change.
     - Clock stage of run r12
   * - T4
     - Removing a shared tie cell would leave the gates' test enables
       undriven
     - Synthesis maps every constant low to one tie cell. If the scan output
       and the 20 SRAM gates' test enables shared it, stitching a chain would
       delete it and leave those pins floating.
     - Moderate
     - A scan output's tie is removed only when the port is its one load.
       The floorplan stage already gives each tied pin a tie of its own.
     - ``structure`` and ``equiv`` pass in run r12's sign-off
   * - T5
     - The reordered chain is not kept where the stitching reads it
     - The synchronizer rule returns the reordered chain, which is stitched
       at once and not stored back. Code that later read the stored order
       would see the last flop in the wrong place.
     - Minor
     - Nothing reads the stored order after stitching. The chains are traced
       from the netlist wherever they are checked.
     - ``make scan-sim`` on run r13's final netlist with the re-stitched
       chains: the eight chains shift as traced from the netlist, and
       ``test-scan-sim`` fails on both broken chains
   * - T6
     - Specification did not describe the SRAM gates or the 15 ps offset
     - Specification described the SRAM taps as buffer chains to the pins,
       the SRAM clocks as 40 ps early and every clock gate as copied per
       group.
     - Minor
     - Specification, Test and Clock and power, describe the gates, their
       enable timing and the offset as built.
     - This document

SRAM tap target and gate splitting of release 1.1
-------------------------------------------------

Run r14 met clk insertion at every corner but missed skew at TT and FF,
where the SRAM clock pins came out ahead of the earliest flop, and left the
latest register 1.6 ps inside the insertion limit. Two changes answer it:
the SRAM taps aim 15 ps behind the registers' mean at SS in place of 8 ps
ahead, and the ECO's first round splits each clock gate whose latest
register arrives after 335 ps at SS, extracted, in two by location. Both
were reviewed before the run that builds them, against Specification and
the change alone, by working cases through the change. The findings are
U1 to U10.

.. list-table:: Findings on the SRAM tap target and gate splitting
   :header-rows: 1
   :widths: 5 16 31 9 23 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Specification no longer described the SRAM clocks as built
     - Clock and power gave the SRAM pins 15 ps ahead of the register mean
       at SS, and SRAM paths and Hold at the SRAM inputs counted on a 40 ps
       early clock.
     - Moderate
     - Clock and power, SRAM paths and Hold at the SRAM inputs describe the
       late SRAM clock at SS and the early one at FF, and the write budget
       without the early clock.
     - This document and Specification
   * - U2
     - SRAM input hold at SS and TT was not assessed
     - The macros' hold is the same at every corner, and the SRAM clock
       moves about 23 ps later at SS and 18 ps at TT (28 and 22 ps at a
       20 ps target).
     - Moderate
     - None needed. On r14's routed database (one-off session, hold slack
       at each of the 3,552 timed SRAM input pins, func), 3 pins have less
       than 33 ps at SS and 34 less than 27 ps at TT, against 333 less than
       23 ps at FF (each the 20 ps target's shift and 5 ps), so FF binds,
       where the flow repairs hold.
     - Sign-off hold at every corner in func and shift on the run that
       builds the change
   * - U3
     - Hold repair places its cells at each SRAM pin, not once on each write
       register
     - With about 18 ps less hold slack at FF, some hundreds of SRAM inputs
       need delay cells, placed by the repair at the pins.
     - Moderate
     - Kept: the repair places them. A trial of the clock stage aiming
       20 ps behind (``make measure`` on its clocked database) put in 6,419
       hold buffers, 3.91% of the cell area before routing, 1,575 more than
       r14's, so the taps aim 15 ps behind, where the hold slack to be
       repaired at the SRAM inputs is about 60% of that at 20 ps (r14's
       routed database at FF). The count and area are measured against the
       4% target of release 1.1.
     - ``make measure`` and ``make breakdown`` on the run's final database
   * - U4
     - The FF skew margin is thin and rests on the placement estimate
     - Scaled from r14, the earliest SRAM pin lies about 4 ps inside the
       80 ps window at FF at the 15 ps target, before the ECO's split, and
       the taps settle within a stage of their target.
     - Moderate
     - The clock stage's result is measured at every corner before routing,
       and the final database at every corner.
     - ``make measure`` on the clocked database and on the final database
   * - U5
     - The gate copy is timed optimistically in the ECO's first round
     - The copy's clock, enable and test-enable pins are not in the
       extraction of their nets, so the round times them with no wire until
       they are routed.
     - Moderate
     - Kept and listed: the second round reads the routed result extracted
       and repairs any slew, capacitance, setup or hold that it still
       breaks.
     - The second round's log, and sign-off timing on the final database
   * - U6
     - The 335 ps bound had not been tried
     - The trial used 340 ps, and a lower bound splits more gates in a
       routed database.
     - Moderate
     - Tried at 335 ps on r14's routed database before its ECO (the round
       stopped after legalization): 3 gates split, the latest register
       334.8 ps on the new nets' estimate, legalization's largest move
       17.1 um and 55.7 um in all.
     - The run's ECO log (gates split, nets changed, routing violations)
   * - U7
     - Registers behind a split gate are clocked earlier
     - Hold worsens on paths they launch, in shift too, and setup into them
       loses their late clock.
     - Moderate
     - The round's repair times func and shift together (the flow's
       constraints leave the scan enable free) at SS and FF after the
       split.
     - Sign-off timing in func and shift at every corner
   * - U8
     - Equivalence must accept the gate copy
     - The copy is a new clock gate instance.
     - Minor
     - It is a copy of the same kind as the clock stage's 974 gate copies,
       on the same enable and test enable.
     - Sign-off ``equiv`` on the run's final netlist
   * - U9
     - The new clock nets lost the old net's routing rule
     - Destroying the old output net drops its non-default rule, if it has
       one.
     - Minor
     - The new nets take the old net's rule. On r14 the three split gates'
       nets had none.
     - The trial of U6
   * - U10
     - Specification did not describe the split
     - Test said every gated branch has the same shape.
     - Minor
     - Test describes the split and its bound.
     - Specification
