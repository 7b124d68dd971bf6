# ------------------------------------------------------------------------------
# session.py
# Kit views and units of an OpenROAD session
# ------------------------------------------------------------------------------

import os

from openroad import Design, Tech


def open_design():
    """The flow's technology, cell and macro LEFs, and an empty design on them."""
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    return tech, Design(tech)


def units(block):
    """Conversions from database units to um and back."""
    dbu = block.getDbUnitsPerMicron()
    return (lambda value: value / dbu), (lambda value: int(round(value * dbu)))
