========================
CMB read cache documents
========================

The CMB read cache answers host reads of an NVMe controller's Controller
Memory Buffer from eight address-interleaved slices and reads missing lines
from DRAM over AXI4. Its documents are these.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
