#!/usr/bin/env python3
# Reference model against worked cases

import json
import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pbc_model as model  # noqa: E402

with open(os.path.join(ROOT, "tests", "cases", "worked_cases.json")) as handle:
    WORKED = json.load(handle)


def number(text):
    return int(text, 0) if isinstance(text, str) else text


class WorkedCases(unittest.TestCase):
    def test_steps(self):
        for case in WORKED["steps"]:
            with self.subTest(case["title"]):
                result = model.step_parameters(number(case["low"]), number(case["high"]), case["width"])
                for key in ("E", "B", "R", "k"):
                    if key in case:
                        self.assertEqual(result[key], case[key], key)
                self.assertEqual(result["base"], number(case["base"]))
                self.assertEqual(result["step"], case["step"])
                stored = [model.quantize_component(number(value), result) for value in case["values"]]
                self.assertEqual(stored, case["q"])

    def test_exact_storage(self):
        case = WORKED["steps"][0]
        result = model.step_parameters(number(case["low"]), number(case["high"]), case["width"])
        for value in case["values"]:
            word = number(value)
            q = model.quantize_component(word, result)
            self.assertEqual(model.dequantize(result, q), model.float_of_bits(word))

    def test_exact_block(self):
        case = WORKED["steps"][0]
        values = [number(value) for value in case["values"]]
        compactor = model.Compactor()
        for vertex in range(9):
            words = [vertex] + [values[(vertex + component) % 3] for component in range(model.COMPONENTS)]
            words += [model.bits_of_float(value) for value in (0.6, -0.3, 0.7)]
            compactor.vertex(words, vertex == 8)
        block = compactor.blocks[0]
        header = model.decode_header(compactor.beats)
        self.assertEqual(header["base"], [number(case["base"])] * model.COMPONENTS)
        self.assertEqual(header["step"], [case["step"]] * model.COMPONENTS)
        records = 0
        for beat, value in enumerate(compactor.beats[4:4 + block.record_beats()]):
            records |= value << (model.BEAT_BITS * beat)
        for slot, record in enumerate(block.records):
            field = records >> (slot * block.record_length())
            for component in range(model.COMPONENTS):
                q = (field >> (16 * component)) & 0xFFFF
                self.assertEqual(q, case["q"][values.index(record[1 + component])])
                decoded = model.float_of_bits(header["base"][component]) + q * 2.0 ** header["step"][component]
                self.assertEqual(decoded, model.float_of_bits(record[1 + component]))

    def test_special_values(self):
        for word, replaced in WORKED["special"]:
            self.assertEqual(model.replace_special(number(word)), number(replaced), word)

    def test_normals(self):
        for case in WORKED["normals"]:
            with self.subTest(case["title"]):
                words = [model.replace_special(number(word)) for word in case["xyz"]]
                self.assertEqual(list(model.octahedral(*words, case["width"])), case["result"])

    def test_bursts(self):
        for case in WORKED["bursts"]:
            bursts = model.split_bursts(number(case["address"]), case["beats"])
            self.assertEqual(bursts, [(number(address), count) for address, count in case["result"]])

    def test_lengths(self):
        for case in WORKED["lengths"]:
            with self.subTest(case["title"]):
                config = model.Registers().snapshot(False)
                config.width_fields = [case["widths"]] * model.COMPONENTS
                config.normal_width_field = case["normal_width"]
                block = model.Block(config, 0)
                block.records = [[0] * 24] * case["vertices"]
                block.triangles = [(0, 0, 0)] * case["triangles"]
                self.assertEqual(block.record_length(), case["record"])
                self.assertEqual(block.length(), case["beats"])

    def test_descriptor_and_header_fields(self):
        compactor = model.Compactor()
        compactor.ring(model.flit(model.WRITE_REQUEST, 0, model.REG_BASE_LO, 0x23456720))
        compactor.ring(model.flit(model.WRITE_REQUEST, 0, model.REG_BASE_HI, 0x01))
        compactor.ring(model.flit(model.WRITE_REQUEST, 0, model.REG_COMMIT, 3))
        words = [7] + [model.bits_of_float(1.0)] * 20 + [model.bits_of_float(1.0), 0, 0]
        for corner in range(3):
            compactor.vertex([corner] + words[1:], corner == 2)
        fields = model.decode_descriptor(compactor.descriptors[0]["word"])
        self.assertEqual(fields["address"], 0x0123456720)
        self.assertEqual((fields["vertex_count"], fields["triangle_count"], fields["end_of_draw"]), (3, 1, 1))
        header = model.decode_header(compactor.beats[:4])
        self.assertEqual(header["record_length"], 20 * 16 + 32)
        self.assertEqual(header["length"], 4 + 5 + 1)
        self.assertEqual(header["base"][0], model.bits_of_float(1.0))
        self.assertEqual(header["step"][0], 127 - 151 - 16)
        self.assertEqual(header["zero"], 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
