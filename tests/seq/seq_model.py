"""Instruction-level model of one sequencer, for the unit test."""

MASK = 0xFFFFFFFF


def table_word(index):
    # same formula as the table RAM model of the testbench
    return ((index + 1) * 0x9E3779B1) & MASK


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Thread:
    def __init__(self, number):
        self.number = number
        self.registers = [0] * 32
        self.pc = 0
        self.fault = False
        self.retired = 0
        self.mailbox = None            # (time, angle, control, source) while full
        self.last_word = (0, 0, 0, 0)  # fields stay readable after the pop
        self.slot = None               # (destination, word)
        self.send_time = 0
        self.send_angle = 0


class Sequencer:
    def __init__(self, sequencer_id, program, data, registers, pcs, enable):
        self.sequencer_id = sequencer_id
        self.program = list(program) + [0] * (512 - len(program))
        self.data = list(data)
        self.threads = [Thread(t) for t in range(8)]
        for t, thread in enumerate(self.threads):
            thread.registers = [registers[32 * t + r] for r in range(32)]
            thread.pc = pcs[t] & 0x7FC
        self.enable = enable
        self.irq = 0
        self.sink = []                 # words for destinations outside this sequencer

    # ROUTER
    def route(self):
        first = 16 + 8 * self.sequencer_id
        for thread in self.threads:
            if thread.slot is None:
                continue
            destination, word = thread.slot
            source = first + thread.number
            if first <= destination < first + 8:
                target = self.threads[destination - first]
                if target.mailbox is None:
                    target.mailbox = (word >> 29, (word >> 5) & 0xFFFFFF, word & 0x1F, source)
                    target.last_word = target.mailbox
                    thread.slot = None
            else:
                self.sink.append((destination, source, word))
                thread.slot = None

    # MEMORY MAP
    def load(self, thread, address):
        """Return (word, blocked)."""
        if address < 0x400:
            return self.data[(address >> 2) & 0xFF], False
        if 0x1000 <= address < 0x1800:
            return table_word((address >> 2) & 0x1FF), False
        if 0x2000 <= address < 0x2040:
            index = (address >> 2) & 0xF
            box = thread.mailbox
            fields = thread.last_word
            info = (fields[3] << 8) | fields[2]
            if index == 0:
                return int(box is not None), False
            if index == 1:
                return fields[0], False
            if index == 2:
                return fields[1], False
            if index == 3:
                return info, False
            if index == 4:
                if box is None:
                    return 0, True
                thread.mailbox = None
                return info, False
            if index == 11:
                return int(thread.slot is not None), False
            if index == 14:
                return thread.number | (self.sequencer_id << 3), False
            if index in (12, 13):
                raise ValueError("TIME_NOW and ANGLE_NOW are not modelled")
            return 0, False
        return 0, False

    def store(self, thread, address, value, size):
        """Return True when blocked."""
        if address < 0x400:
            index = (address >> 2) & 0xFF
            if size == 0:
                lane = address & 3
                mask = 0xFF << (8 * lane)
                value = (value & 0xFF) * 0x01010101
            elif size == 1:
                mask = 0xFFFF0000 if address & 2 else 0x0000FFFF
                value = (value & 0xFFFF) * 0x00010001
            else:
                mask = MASK
            self.data[index] = (self.data[index] & ~mask & MASK) | (value & mask)
            return False
        if 0x2000 <= address < 0x2040:
            index = (address >> 2) & 0xF
            if index == 8:
                thread.send_time = value & 0xFFFFFF
            elif index == 9:
                thread.send_angle = value & 0xFFFFFF
            elif index == 10:
                if thread.slot is not None:
                    return True
                word = (thread.send_time << 29) | (thread.send_angle << 5) | (value & 0x1F)
                thread.slot = ((value >> 8) & 0x1F, word)
            elif index == 15:
                self.irq |= 1 << thread.number
        return False

    # EXECUTION
    def step(self, thread):
        word = self.program[(thread.pc >> 2) & 0x1FF]
        x = thread.registers
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 7
        rs1 = x[(word >> 15) & 0x1F] if (word >> 15) & 0x1F else 0
        rs2 = x[(word >> 20) & 0x1F] if (word >> 20) & 0x1F else 0
        funct7 = word >> 25
        imm_i = sign_extend(word >> 20, 12)
        imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        imm_b = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                            | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
        imm_u = word & 0xFFFFF000
        imm_j = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                            | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
        link = (thread.pc + 4) & 0x7FF
        next_pc = link
        result = None

        if opcode == 0x37:
            result = imm_u
        elif opcode == 0x17:
            result = thread.pc + imm_u
        elif opcode == 0x6F:
            result = link
            next_pc = thread.pc + imm_j
        elif opcode == 0x67 and funct3 == 0:
            result = link
            next_pc = rs1 + imm_i
        elif opcode == 0x63 and funct3 not in (2, 3):
            conditions = {0: rs1 == rs2, 1: rs1 != rs2,
                          4: signed(rs1) < signed(rs2), 5: signed(rs1) >= signed(rs2),
                          6: rs1 < rs2, 7: rs1 >= rs2}
            if conditions[funct3]:
                next_pc = thread.pc + imm_b
        elif opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
            address = (rs1 + imm_i) & MASK
            loaded, blocked = self.load(thread, address)
            if blocked:
                return
            if funct3 & 3 == 0:
                loaded = (loaded >> (8 * (address & 3))) & 0xFF
                result = loaded if funct3 & 4 else sign_extend(loaded, 8)
            elif funct3 & 3 == 1:
                loaded = (loaded >> (16 * ((address >> 1) & 1))) & 0xFFFF
                result = loaded if funct3 & 4 else sign_extend(loaded, 16)
            else:
                result = loaded
        elif opcode == 0x23 and funct3 in (0, 1, 2):
            if self.store(thread, (rs1 + imm_s) & MASK, rs2, funct3):
                return
        elif opcode == 0x13 or opcode == 0x33:
            register_form = opcode == 0x33
            b = rs2 if register_form else imm_i & MASK
            shift = b & 0x1F
            alternate = funct7 == 0x20
            legal = (funct7 == 0 or (alternate and funct3 in (0, 5))) if register_form else \
                (funct3 != 1 or funct7 == 0) and (funct3 != 5 or funct7 in (0, 0x20))
            if not legal:
                thread.fault = True
                return
            if funct3 == 0:
                result = rs1 - b if register_form and alternate else rs1 + b
            elif funct3 == 1:
                result = rs1 << shift
            elif funct3 == 2:
                result = int(signed(rs1) < signed(b))
            elif funct3 == 3:
                result = int(rs1 < (b & MASK))
            elif funct3 == 4:
                result = rs1 ^ b
            elif funct3 == 5:
                result = (signed(rs1) >> shift) if alternate else (rs1 >> shift)
            elif funct3 == 6:
                result = rs1 | b
            else:
                result = rs1 & b
        elif opcode == 0x0F and funct3 == 0:
            pass
        else:
            thread.fault = True
            return

        if result is not None and rd:
            x[rd] = result & MASK
        thread.pc = next_pc & 0x7FC
        thread.retired += 1

    def run(self, rounds):
        for _ in range(rounds):
            active = [t for t in self.threads
                      if (self.enable >> t.number) & 1 and not t.fault]
            if not active:
                return True
            for thread in active:
                self.step(thread)
                self.route()
        return False
