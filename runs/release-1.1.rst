Release 1.1: clean sign-off of both levels
==========================================

Release 1.1 is commit bc54821. We cloned it afresh, pointed ``build/`` at an
empty folder and ran, as one command in the background::

   make signoff SIGNOFF_OPTIONS=--record

It rebuilt release 1.0 (synthesis to GDS, hand-off views, the whole sign-off
and every own check), then the ECO from 1.0's final database and the
parasitics of that sign-off run, its hand-off views, its whole sign-off and
its own checks and simulations. @exit@ Release 1.0's synthesis netlist and
final DEF came out byte for byte as before, and so did the ECO's final DEF
against the trial build in the working repository.

@steps@

Release run
-----------

@release@
