Brant-L2S documents
===================

Brant-L2S is a timestamped L2 cache slice of 128 KB for a data-center GPU, in
ASAP7 at 1.06 GHz.

* `Brant-L2S specification <specification.rst>`_
* `Brant-L2S interface <interface.rst>`_
* `Partition interfaces <partitions.rst>`_
* `Tag partition <tag.rst>`_
* `Bank partition <bank.rst>`_
* `Top level <top.rst>`_
* `Floorplan <floorplan.rst>`_
* `Port budgets <budgets.rst>`_
* `Protocol models <protocol_check.rst>`_
* `Design review <design_review.rst>`_
* `Brant-L2S integration notes <integration.rst>`_
