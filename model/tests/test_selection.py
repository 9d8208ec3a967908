from handcheck import HandTestCase

from l0sel.selection import (CLUSTER, FLAGGED, IDLE_CLASS, MASKED, AddressTable, classify, select, table_entry)
from l0sel.words import cluster_word, idle_word

NOTHING = (IDLE_CLASS, None)


def cluster(kind, energy, cell, spd=0):
    return (CLUSTER, {"type": kind, "energy": energy, "cell": cell, "spd": spd})


def links(**placed):
    classes = [NOTHING] * 14
    for name, value in placed.items():
        classes[int(name[1:])] = value
    return classes


class TreeTests(HandTestCase):
    def test_lower_link_wins_a_tie(self):
        result = select(links(l3=cluster(1, 100, 0x0333), l9=cluster(1, 100, 0x0999)))
        self.assertEqual(result["photon"], self.hand((100, 0x0333)))

    def test_tie_between_first_and_last_link(self):
        result = select(links(l0=cluster(2, 7, 0x0100), l13=cluster(2, 7, 0x1300)))
        self.assertEqual(result["pi0"], self.hand((7, 0x0100)))

    def test_higher_energy_wins_from_a_higher_link(self):
        result = select(links(l1=cluster(0, 50, 0x0011), l12=cluster(0, 51, 0x0012)))
        self.assertEqual(result["electron"], self.hand((51, 0x0012)))

    def test_energy_zero_winner_is_all_zero(self):
        result = select(links(l5=cluster(0, 0, 0x1234)))
        self.assertEqual(result["electron"], self.hand((0, 0)))

    def test_types_go_to_their_own_tree(self):
        result = select(links(l2=cluster(0, 9, 0x0002), l4=cluster(1, 8, 0x0004), l6=cluster(2, 7, 0x0006)))
        self.assertEqual((result["electron"], result["photon"], result["pi0"]),
                         self.hand(((9, 0x0002), (8, 0x0004), (7, 0x0006))))


class SumTests(HandTestCase):
    def test_plain_sum_and_spd_count(self):
        result = select(links(l0=cluster(0, 10, 1, spd=1), l7=cluster(1, 20, 2, spd=1), l13=cluster(2, 30, 3)))
        self.assertEqual((result["energy_sum"], result["spd_count"]), self.hand((60, 2)))

    def test_full_scale_input_forces_4095(self):
        result = select(links(l0=cluster(0, 10, 1), l8=cluster(2, 255, 2)))
        self.assertEqual(result["energy_sum"], self.hand(4095))

    def test_largest_plain_sum(self):
        result = select([cluster(link % 3, 254, link) for link in range(14)])
        self.assertEqual(result["energy_sum"], self.hand(3556))

    def test_masked_idle_and_flagged_words_never_count(self):
        table = AddressTable()
        table.write(0x40, table_entry(0x0123, enable=False))
        masked = classify(cluster_word(255, 0, 0x10, 0x40, 1), False, table)
        flagged = classify(cluster_word(255, 1, 0x10, 0x41, 1), True, table)
        idle = classify(idle_word(0x10, 0x77), False, table)
        self.assertEqual((masked[0], flagged[0], idle[0]), self.hand((MASKED, FLAGGED, IDLE_CLASS)))
        result = select(links(l2=masked, l3=flagged, l4=idle, l5=cluster(0, 40, 5, spd=1)))
        self.assertEqual((result["energy_sum"], result["spd_count"], result["lost_count"]), self.hand((40, 1, 1)))
        self.assertEqual(result["electron"], self.hand((40, 5)))

    def test_lost_count_counts_flagged_links(self):
        result = select(links(l0=(FLAGGED, None), l6=(FLAGGED, None), l13=(FLAGGED, None)))
        self.assertEqual(result["lost_count"], self.hand(3))


class TableTests(HandTestCase):
    def test_unloaded_table_masks_every_cell(self):
        table = AddressTable()
        self.assertEqual(classify(cluster_word(99, 0, 1, 0xAB, 0), False, table)[0], self.hand(MASKED))

    def test_enable_bit_and_cell(self):
        table = AddressTable()
        table.write(0xAB, table_entry(0x2ABC))
        self.assertEqual(table_entry(0x2ABC), self.hand(0x6ABC))
        self.assertEqual(classify(cluster_word(99, 1, 1, 0xAB, 1), False, table),
                         self.hand((CLUSTER, {"type": 1, "energy": 99, "cell": 0x2ABC, "spd": 1})))

    def test_register_writes_commit_on_the_high_word(self):
        table = AddressTable()
        staged = {}
        table.write_register(2 * 0x10, 0x00004555, staged)
        self.assertEqual(table.lookup(0x10), self.hand((False, 0)))
        table.write_register(2 * 0x10 + 1, 0x3, staged)
        self.assertEqual(table.entries[0x10], self.hand(0x300004555))
        self.assertEqual(table.lookup(0x10), self.hand((True, 0x0555)))

    def test_flagged_idle_word_is_flagged(self):
        self.assertEqual(classify(idle_word(3, 0x10), True, AddressTable())[0], self.hand(FLAGGED))
