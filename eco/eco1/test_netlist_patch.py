#!/usr/bin/env python3
"""Planted cases for the cut points of eco/eco1/netlist_patch.py: a cone net is taken from the
frozen netlist only where SAT proves the two functions equal, and random simulation alone never
decides it. The cells' functions come from the kit's Liberty file, given as LIBERTY."""
import json
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402

LIBERTY = os.environ.get("LIBERTY")
if not LIBERTY or not os.path.isfile(LIBERTY):
    raise SystemExit(f"test_netlist_patch: FAIL: LIBERTY names no file ({LIBERTY!r})")


def netlist(cells, inputs, path):
    """A Yosys JSON netlist of module mfec: inputs are port names, cells (name, type, pins) with
    pins {pin: (direction, bit)} and bits numbered from 2"""
    ports = {name: {"direction": "input", "bits": [index + 2]} for index, name in enumerate(inputs)}
    module = {"ports": ports, "cells": {}, "netnames": {}}
    for name, master, pins in cells:
        module["cells"][name] = {
            "type": master,
            "port_directions": {pin: direction for pin, (direction, _) in pins.items()},
            "connections": {pin: [bit] for pin, (_, bit) in pins.items()},
        }
    with open(path, "w") as file:
        json.dump({"modules": {"mfec": module}}, file)
    return netlist_patch.Netlist(path)


def gate(name, master, output, **inputs):
    pins = {pin: ("input", bit) for pin, bit in inputs.items()}
    pins["X" if master.startswith("sg13g2_and") else "Y"] = ("output", output)
    return (name, master, pins)


class CutPoints(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.logic = netlist_patch.Logic(LIBERTY)
        # 16 ports: a..p as bits 2..17
        self.inputs = [chr(ord("a") + i) for i in range(16)]

    def tearDown(self):
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def test_equal_functions_are_proven(self):
        # nand(a, b) in the frozen netlist, not(nor(not a, not b)) in the new one: the same function
        frozen = netlist([gate("f1", "sg13g2_nand2_1", 40, A=2, B=3)], self.inputs, self.path("frozen.json"))
        new = netlist([gate("n1", "sg13g2_inv_1", 50, A=2), gate("n2", "sg13g2_inv_1", 51, A=3),
                       gate("n3", "sg13g2_nor2_1", 52, A=50, B=51), gate("n4", "sg13g2_inv_1", 53, A=52)],
                      self.inputs, self.path("new.json"))
        equivalence = netlist_patch.Equivalence(frozen, new, self.logic)
        self.assertEqual(equivalence.match(53), 40)
        self.assertEqual(equivalence.refuted, 0)

    def test_different_functions_are_refuted(self):
        # nor(a, b) against nand(a, b): the signatures differ, so no candidate and no cut
        frozen = netlist([gate("f1", "sg13g2_nand2_1", 40, A=2, B=3)], self.inputs, self.path("frozen.json"))
        new = netlist([gate("n1", "sg13g2_nor2_1", 50, A=2, B=3)], self.inputs, self.path("new.json"))
        equivalence = netlist_patch.Equivalence(frozen, new, self.logic)
        self.assertIsNone(equivalence.match(50))
        # and the proof itself refutes the pair when asked
        self.assertFalse(equivalence.prove(40, 50))

    def test_equal_signatures_do_not_decide(self):
        # A 16-input AND is 0 in every random pattern, as a constant-0 net is, but it is not constant:
        # the simulation proposes the pair and the proof must refute it
        frozen = netlist([gate("f2", "sg13g2_inv_1", 41, A=2), gate("f3", "sg13g2_and2_1", 42, A=2, B=41)],
                         self.inputs, self.path("frozen.json"))
        quads = []
        bits = list(range(2, 18))
        for index in range(4):
            quads.append(gate(f"q{index}", "sg13g2_and4_1", 60 + index,
                              A=bits[4 * index], B=bits[4 * index + 1], C=bits[4 * index + 2], D=bits[4 * index + 3]))
        quads.append(gate("q4", "sg13g2_and4_1", 70, A=60, B=61, C=62, D=63))
        new = netlist(quads, self.inputs, self.path("new.json"))
        equivalence = netlist_patch.Equivalence(frozen, new, self.logic)
        self.assertEqual(equivalence.simulate(new, 70), equivalence.simulate(frozen, 42))
        self.assertIsNone(equivalence.match(70))
        self.assertGreater(equivalence.refuted, 0)


if __name__ == "__main__":
    unittest.main()
