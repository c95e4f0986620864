baqm
====

``baqm`` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC, built on ASAP7
at 800 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   register_map
   integration
   design_review
