dentil-vru
==========

``vru`` is the IPv4/IPv6 virtual fragment reassembly unit of the DPU firewall datapath, one instance per 400 Gb/s port.
It tracks the fragments of each datagram, holds them until the datagram's firewall verdict is known, and then forwards
them to egress or frees their buffers. It moves descriptors only, and the payload stays in the packet buffer.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model_checking
   compact
   integration
   test
   design_review
   changes
