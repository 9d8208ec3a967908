from .words import ORBIT

CMD_L0_ACCEPT = 0x1
CMD_BC_RESET = 0x2
CMD_EC_RESET = 0x4


class BcidCounter:
    """Local BCID of core: counts 0 to 3,563 and reloads BCID_PRESET in the crossing after a BC reset.

    A BC reset is counted as an error when the crossing that takes it is not
    the one before the preset (3,563 for a preset of 0). The first BC reset
    after a core reset is not judged, because the count then starts at an
    arbitrary crossing.
    """

    def __init__(self, preset=0):
        self.preset = preset
        self.reset_core()
        self.bcr_count = 0
        self.bcr_errors = 0

    def reset_core(self):
        self.bcid = 0
        self.bcr_seen = False

    def step(self, bc_reset):
        """One crossing: returns the BCID of this crossing, then advances."""
        current = self.bcid
        if bc_reset:
            self.bcr_count += 1
            if self.bcr_seen and current != (self.preset - 1) % ORBIT:
                self.bcr_errors += 1
            self.bcr_seen = True
            self.bcid = self.preset % ORBIT
        else:
            self.bcid = (self.bcid + 1) % ORBIT
        return current


def ttc_bcid(crossing, bcid0):
    return (crossing + bcid0) % ORBIT
