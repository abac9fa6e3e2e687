.. ----------------------------------------------------------------------------
.. mutants-03.rst    Mutation check after the accumulation and reset fixes
.. ----------------------------------------------------------------------------

========================================
mutants-03: after the flush handshakes
========================================

The accumulation rule (every beat adds) and the flush handshakes between the
clock domains changed the RTL, so the sign-off command drew a new set of
mutants. The check ran on commit b9a6904 with the bench of twelve runs, which
now includes ``close_among_beats`` and the off-edge checks of every run. Its
report read::

    PASS  mutants      2 of 2 items passed, 135 s
    all      pass  90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  pass  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The counts against the previous check are given in the following table.

=========  ===========  ===========  ===
Draw       mutants-02   mutants-03   Bar
=========  ===========  ===========  ===
All        27 of 30     27 of 30     26
Control    18 of 20     17 of 20     14
=========  ===========  ===========  ===

Six mutants survived. Four were survivors of mutants-02 and keep the
reasons given there: bank 3 read address bit 5 inverted (the bank holds its
words at permuted addresses), the stream clock gate held open, the even line
buffer enabled in every cycle, and the ring stop's ``addressed`` flag. For the
last one the mutated netlist of the check was read: the flag's next value is
inverted in every cycle, so it is loaded inverted at the frame byte, turns
right at the command byte, and is read only at the data byte, which always
follows exactly two edges after the frame byte. The two new survivors come
from the flush handshakes.

- Reset pin of the first stage of the core side's request synchronizer in the
  register handshakes held released: the stage then keeps its value through a
  core reset. It can differ only if the ring's request fell just before the
  core reset. The core then sees a request that has ended for one cycle, and
  acknowledges and clears its toggles. Because the core is flushing after its
  own reset in any case and clears the same registers when its own request is
  granted, and the ring ignores an acknowledge it did not ask for, the ports
  show no difference.
- The framer's payload load ignores the FIFO's flush: during a flush the
  framer then offers the same payload word in every cycle, and the FIFO takes
  and drops each one. After the flush the FIFO drops words up to the next
  header in both cases, so the rest of the interrupted view never reaches the
  link, and the next view starts from a fresh header.

No test was added for these six, because none of them changes a port in the
reasoning above. The arguments were read from the RTL and the mutated netlist
and were not proved, and no gate-level run of them was made.
