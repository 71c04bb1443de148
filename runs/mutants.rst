=======
Mutants
=======

The first mutant run stopped before drawing:

::

    error run: with no mutant on, run test=smoke of margam_cabac_tb does not pass on the RTL as Yosys reads it:
    bytes at 00400040 (offset 0) are 68000098160000b8, expected 688c979816dc84b8

Bytes 1 and 2 of every output word were zero. The packer wrote them with a variable part-select
(``gathered[8*lane +: 8]``) under the lane's clock gate, which Verilator simulates as written but the tool's Yosys
reading did not. An explicit case per lane gives the same function, and the baseline then passed.

::

    all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Survivors: a packer flag and the rate-control valid with no reset, bit 22 of the 24-bit byte counter (no short run
reaches 4 MB), a constant in the AHB slave's state after a PUSH, the record receiver's acknowledge after the request
falls, and the initializer's round-robin among equal requests.

The bench then gained two checks: rate-control valid must be low from the start of reset, before the first clock
edge, and a queue sequence makes two engines of equal priority wait for the initializer together, so the
round-robin order shows in the order their slices close. Both mutants are now caught:

::

    all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Still surviving, and listed as known weaknesses of the bench: the packer's end flag without reset (it is cleared on
the first edge and reaches no port), bit 22 of the byte counter, the AHB slave state whose inverted constant names a
state that shares the ready state's branch (equivalent, but the tool's proof did not finish), and the record
receiver's acknowledge turned into a pulse, which the faster core clock still catches, so only timing differs. In
the control draw, the message receiver's reset branch, the size check's finish condition and an unreset start
register of channel 1 survive. The engine's own draw catches 96.7% and 85%.

At the frozen RTL (engine route 5) the engine's draw catches 93.3% of all mutants and 85% of the control ones, both
above their bars. Five survive. Each is listed here as a known weakness of the bench until a run catches it, and none
has been analysed yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
   * - 13, all
     - packer's word clock gate, enable stuck at 1
   * - 34, all
     - binarizer, ``cbp_chroma_used`` for I_PCM, constant bit 0 inverted
   * - 93, control
     - binarizer, ``phase == P_CBF`` stuck at 0 in ``emit``
   * - 96, control
     - engine, constant of ``if (start)`` in the logic of ``idle``
   * - 105, control
     - bit buffer, ``issued`` never reset
