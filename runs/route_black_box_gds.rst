Memories as black boxes in the GDS
==================================

The second whole sign-off run reported 76 markers of M4.S.2 (horizontal
spacing, 40 nm) and 86 of M4.W.5 (horizontal width, 44 nm), all at the pin
edges of the tag-bit columns and the two bank tag macros. Probing the GDS
and the sign-off's window files showed where they came from:

* The GDS merge drew each memory as the pins of its LEF view, on the pin
  datatype of each metal. The kit's memories have no layout of their own, so
  the sign-off took these cells as drawn macros and read their pin shapes as
  metal, rather than as black boxes whose own markers it leaves out.
* M4.W.5: a signal pin of the abstract is a 24 x 24 nm square at the macro's
  edge. Where a pin has no net (unused read-data bits of the tag macros), the
  square stands alone and is narrower than 44 nm.
* M4.S.2: where a signal pin lies in line with one of the abstract's M4
  supply stripes, the stripe starts 24 nm inside the pin. A router wire that
  covers the pin then makes a shape 24 nm from the stripe.

Both are properties of the abstract, not of the router's wires. The GDS merge
(``flow/gds.py``) now keeps the memories as empty cells; the sign-off reads
them as black boxes taken as their LEF pins.

The GDS of the layout of commit ``b564e55`` was streamed again that way and
given to the sign-off's DRC check alone (``--only drc``, run ``drc_bb``):

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 1023 s
         fail pending/rule/M4.S.2: nothing fails under the pending row dorsten_cbu:drc:rule/M4.S.2: remove the row
         fail pending/rule/M4.W.5: nothing fails under the pending row dorsten_cbu:drc:rule/M4.W.5: remove the row
         fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64
         note: the deck ran on 84 of the die's 420 windows; --seed draws others

The M4 markers are gone. M6.W.2 and V7.M7.EN.1 remain on that older layout;
they belong to the grid's via stacks, which commit ``8087a6b`` limits
(``route_pdn_stacks.rst``). The DRC check runs the deck on a sample of 84 of
420 windows, so a clean result covers those windows only.
