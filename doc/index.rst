Natore-CDLR
===========

Natore-CDLR is the tile-edge CDEF and loop-restoration stitcher of a
multi-stream AV1 decoder, built as the ASAP7 hard macro ``cdlr``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   lane
   datapath
   control
   model
   verification
   flow
   design_review
   integration
