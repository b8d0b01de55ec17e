..
   ===========================================================================
   index.rst : arequipa-agc documents
   ===========================================================================

======================
arequipa-agc documents
======================

arequipa-agc is the 24-channel uplink channel filter, AGC and squelch block
of a channel-selective repeater chip, built in ASAP7 for a 1.0625 GHz core
clock. Its documents are listed below.

=====================================================  ================================================
Document                                               Content
=====================================================  ================================================
`arequipa-agc specification <spec.rst>`_               function, data flow, memories, clocks and
                                                       resets, floorplan, clocking, power, timing plan
                                                       and verification plan
`arequipa-agc interface <interface.rst>`_              ports, stream protocol, register map and the
                                                       outcome where requests meet
`arequipa-agc integration notes <integration.rst>`_    hand-off views, figures, pins, port budgets,
                                                       clocks and resets, power, registers by
                                                       revision, software sequences and scan
`arequipa-agc design review <design_review.rst>`_      review cases with their fixes and coverage
=====================================================  ================================================
