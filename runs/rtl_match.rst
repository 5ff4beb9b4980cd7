Register matching against the RTL
=================================

The rtl check of the trial sign-off (*Trial sign-off on the placed database*)
found 426 of 13,270 registers differing from the RTL. The check's
``points.txt`` lists 129 points that differ, 297 unmatched and 320 undecided.
The synthesis log shows four Yosys steps inside ``synth`` that leave registers
without a partner of their own name:

- ``memory_dff`` folds the flops of the 2^-x unit's argument into the read
  address of its step ROM, and ``memory_map`` places a flop after the ROM
  instead (``u_pow2.step[9:0]_reg``, 30 flops the RTL lacks). The RTL's
  ``lookup_correction`` then reads flops that have no partner.
- The same happens to the operand network's slot tables, which adds
  ``shift8[5]_reg`` and two unnamed bypass flops.
- ``opt_dff`` turns ``u_operand_net.front_end_step[2:0]``, which loads 7 for
  every tile kind and has no reset, into a constant. About 250 registers of the
  operand network and the sequencer read it.
- ``fsm`` re-encodes ``out_row_source`` one-hot, so its bit 1 is matched to
  the wrong RTL bit, and the 128 ``row_data`` registers it selects differ.

Because equivalence with the synthesized netlist and the gate-level bench runs
pass, none of this is a wrong function, but the check fails as it should.

A synthesis script that keeps the read flops out of the memories, keeps the
state machine's code and keeps undefined values was tried in a build of its
own. On its netlist the rtl check proved every register point (the 306 PE
product points rest on 20,000 random cycles, as before), with 67,017 cells
against 66,871 (+0.2%). The change to ``flow/synth.tcl``::

    -synth -top $::env(DESIGN) -flatten -booth -noabc -run :fine \
    +synth -top $::env(DESIGN) -flatten -booth -noabc -nordff -nofsm -run :fine \
       -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    -synth -top $::env(DESIGN) -flatten -booth -noabc -run fine: \
    -  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    -opt -purge
    +opt -fast -full -keepdc
    +memory_map
    +opt -full -keepdc
    +techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    +opt -fast -keepdc
    +opt -purge -keepdc

The script is in the flow from the run *Clock gate balancing and repair at
global route* on, and the rtl check proved every register point on that run's
placed database. With ideal clocks the 2^-x step ROM endpoint keeps +61 ps of
slack, against +152 ps before, since the ROM read and the small multiply are
back in one cycle as the RTL has them.
