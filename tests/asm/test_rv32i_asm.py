import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import rv32i_asm  # noqa: E402


def words(source):
    image, _ = rv32i_asm.assemble(source)
    return [image[address] for address in sorted(image)]


class Encodings(unittest.TestCase):
    # expected words encoded by hand from the RV32I base formats
    CASES = [
        ("addi x1, x0, 1", 0x00100093),
        ("add x3, x1, x2", 0x002081B3),
        ("sub t0, t1, t2", 0x407302B3),
        ("sra s6, s7, s8", 0x418BDB33),
        ("xori a0, a1, -2048", 0x8005C513),
        ("srai x5, x6, 3", 0x40335293),
        ("lb a0, -1(sp)", 0xFFF10503),
        ("lw x10, 4(x2)", 0x00412503),
        ("sh a0, -2(a1)", 0xFEA59F23),
        ("sw x10, 8(x2)", 0x00A12423),
        ("lui x5, 0x12345", 0x123452B7),
        ("auipc a0, 0xfffff", 0xFFFFF517),
        ("jalr a0, 12(a1)", 0x00C58567),
        ("fence", 0x0FF0000F),
        ("ecall", 0x00000073),
        ("ebreak", 0x00100073),
        ("csrrw a0, 0x300, a1", 0x30059573),
        ("nop", 0x00000013),
        ("mv a0, a1", 0x00058513),
        ("not a0, a1", 0xFFF5C513),
        ("neg a0, a1", 0x40B00533),
        ("jr a0", 0x00050067),
        ("ret", 0x00008067),
    ]

    def test_single_instructions(self):
        for text, expected in self.CASES:
            with self.subTest(text=text):
                self.assertEqual(words(text), [expected])

    def test_branches_and_jumps(self):
        source = """
        top:  beq x1, x2, next
              bne x1, x2, top
              beqz a0, top
              bnez a0, next
              jal ra, top
              call top
        next: j top
        """
        self.assertEqual(words(source), [0x00208C63, 0xFE209EE3, 0xFE050CE3, 0x00051663,
                                         0xFF1FF0EF, 0xFEDFF0EF, 0xFE9FF06F])

    def test_li_sizes(self):
        self.assertEqual(words("li a0, -2048"), [0x80000513])
        self.assertEqual(words("li a2, 0x2000"), [0x00002637])
        self.assertEqual(words("li a1, 0x12345678"), [0x123455B7, 0x67858593])
        self.assertEqual(words("li a3, -4097"), [0xFFFFF6B7, 0xFFF68693])

    def test_forward_constant_keeps_its_size(self):
        source = "li a0, LATER\nend: j end\n.equ LATER, 4\n"
        image, symbols = rv32i_asm.assemble(source)
        self.assertEqual(symbols["end"], 8)
        self.assertEqual(image[4], 0x00450513)

    def test_directives(self):
        image, _ = rv32i_asm.assemble(".equ BASE, 0x2000\n.word BASE + 4, -1\n.org 0x10\nnop\n")
        self.assertEqual(image, {0: 0x2004, 4: 0xFFFFFFFF, 16: 0x13})
        lines = rv32i_asm.image_lines(image, pairs=False, words=0)
        self.assertEqual(lines, ["00002004", "ffffffff", "00000000", "00000000", "00000013"])

    def test_errors(self):
        for text in ["addi a0, a1, 2048", "add a0, a1, x32", "beq a0, a1, 3",
                     "frob a0", "lw a0, a1", "j nowhere", "x: nop\nx: nop"]:
            with self.subTest(text=text):
                with self.assertRaises(rv32i_asm.AsmError):
                    rv32i_asm.assemble(text)


if __name__ == "__main__":
    unittest.main()
