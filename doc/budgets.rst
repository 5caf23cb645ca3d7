Port budgets of the quad
========================

The quad is hardened on its own, so its ports get budgets of their own. We
derive them from the top's budgets and from what the top puts between its pins
and the quad's. The numbers below are in the quad's constraints and in its
sign-off configuration. Every budget but the AFE samples counts from the mean
clock arrival at the quad's port registers, as the top's do.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - ports
     - min (ps)
     - max (ps)
     - counted from
   * - ``afe_data``
     - -70
     - 410
     - rising edge of ``qclk`` at the quad's pin (input)
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - 0
     - 200
     - falling edge of ``qclk`` (output)
   * - ``wr_gray``, ``lane_bit_lock``, ``lane_word_lock``, ``cfg_ack``,
       ``cfg_want``, ``stat_ack``, ``stat_data``
     - 0
     - 650
     - rising edge of ``qclk`` (output)
   * - ``cfg_req``, ``cfg_data``, ``stat_req``, ``qrst_n``
     - none
     - 300
     - pin to first register, clock latency ignored
   * - every port in scan shift
     - 0
     - 2000
     - rising edge of ``tclk``

AFE samples
-----------

At the top the samples change 30 to 380 ps after the rising edge of ``qclkN``
at the top's pin. Between that pin and the quad lies the top's west strip. The
data pass one input buffer and a short wire, which we allow 0 to 30 ps. The
clock passes the pin buffer, the root mux and the top's branch to the quad's
``qclk`` pin, which we allow 0 to 100 ps (the plan gives the top about 50 ps
of the common insertion below the root mux). Seen from the quad's clock pin
the window then opens at 30 + 0 - 100 = -70 ps at the earliest and closes at
380 + 30 - 0 = 410 ps at the latest.

The samples are captured on the falling edge, so this window sets the capture
flops' insertion ``L`` from the quad's pin. With 80 ps of setup uncertainty
(30 ps specified and 50 ps for the duty cycle) setup needs ``L`` above about
50 ps. With 60 ps of hold uncertainty hold allows ``L`` up to about 370 ps,
less the flop's hold time and the 5% derate on the tree, so about 330 ps. That
is also the quad's share of the 430 ps that the top allows from its pin, after
the strip's 100 ps.

SRAM write side
---------------

The lane's SRAM takes ``wr_en``, ``wr_addr`` and ``wr_data`` on the falling
edge of ``qclk``, so the budget counts from the falling edge. The top needs
for itself:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - wire and buffers from the quad's east edge to the far column's pins
     - 50
   * - SRAM setup time (typical view)
     - 50
   * - SRAM clock earlier than the quad's registers (flat skew target)
     - 100
   * - total, the quad's output delay
     - 200

The quad then has 500 - 80 - 200 = 220 ps from the mean clock arrival at its
registers to the pin. A register's clock-to-output and the output buffer take
about 100 ps of it. Hold is checked against the falling edge a half cycle
earlier, so any delay of 0 or more holds with about 400 ps to spare.

Crossings out of the quad
-------------------------

The Gray pointers and lock bits go to ``cclk`` synchronizers and the
handshake outputs to ``aclk`` registers. At the top each such path is held to
1.0 ns from the launching register's clock pin to the synchronizer's input,
clock latency ignored. We give the quad 320 ps of it from the mean clock
arrival (1000 - 30 - 650), and the top keeps 1000 - 320 - 50 (register spread
about the mean) - 30 (setup) = 600 ps for the longest run, from quad 0 at the
north end to the link control near the south edge. These outputs have no hold
requirement at the top, since the crossing has none, so their minimum is set
to 0, which asks only that they change after the clock edge and costs the
quad no hold buffers. (A negative minimum output delay is a hold requirement:
-100 ps asked for 100 ps of hold and cost 61 ps at FF in the first placement.)

Crossings into the quad
-----------------------

``cfg_req``, ``stat_req`` and the reset enter synchronizers, and ``cfg_data``
is held while it is read. They are bounded like the top's crossings: 300 ps
from the pin to the first register, clock latency ignored and with no hold
check. The top keeps 700 ps of its 1.0 ns for the ``aclk`` register's
clock-to-output and the wire to the quad.

Scan shift
----------

In shift the quad's ``qclk`` pin carries ``tclk`` (10 ns), and every port
takes the top's 2.0 ns in and out against it, which leaves the top 6 ns for
its own part of each path.

The 1.1 GHz grade
-----------------

In the 1.1 GHz grade ``qclk`` runs at 909 ps, and the top bounds each
crossing by the shorter period of the two clocks that it joins, which is
909 ps for every crossing into or out of a quad. The top's window on the AFE
samples, its strip, the SRAM's setup and the skew target do not change with
the period, and the outline and pins are kept, so the wires between a quad
and the top's logic are as long as before. We therefore keep the top's
shares and let the quad's margins take the shorter cycle. The budgets come
out as in the 1.0 GHz part, and the grade's constraints read them from the
same grade table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - budget (ps)
     - quad's share at 1.0 GHz (ps)
     - quad's share at 1.1 GHz (ps)
   * - ``afe_data``
     - -70 to 410
     - capture insertion about 50 to 330
     - capture insertion about 95 to 290
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - 200 from the falling edge
     - 500 - 80 - 200 = 220
     - 454.5 - 80 - 200 = 174.5
   * - ``wr_gray`` and the other crossing outputs
     - 650
     - 1000 - 30 - 650 = 320
     - 909 - 30 - 650 = 229
   * - ``cfg_req``, ``cfg_data``, ``stat_req``, ``qrst_n``
     - 300
     - 300 of 1000
     - 300 of 909

The AFE window seen from the quad's pin is still -70 to 410 ps. The falling
edge now comes at 454.5 ps, so with the same 80 ps of setup uncertainty and
about 20 ps of input buffer the capture flops need an insertion ``L`` of
410 + 20 + 40 + 80 - 454.5, about 95 ps. The next sample can change at
909 - 70 = 839 ps, so hold allows 839 - 454.5 - 60 = 324.5 ps, less the
flop's hold time and the 5% derate, about 290 ps.

For the write side the top still needs its 200 ps after the falling edge.
The quad keeps 174.5 ps from the mean clock arrival, of which a register and
the output buffer took 116 ps at SS on release 1.2's quad (sign-off run of
release 1.4, slack +104 ps at 1.0 GHz), so about 58 ps are left.

For the crossing outputs the top keeps 909 - 229 - 50 - 30 = 600 ps for the
run from quad 0 to the link control, as before. The quad's 229 ps hold the
154 ps that these outputs took in the same run (slack +166 ps at 1.0 GHz),
with about 75 ps to spare. Into the quad the top keeps 609 ps of the 909 for
the ``aclk`` register's clock to output and the wire. The quad's 300 ps hold
the 177 ps that ``cfg_data`` took (slack +123 ps), as at 1.0 GHz.

Scan shift is on ``tclk`` in both grades, so its budgets do not change.
