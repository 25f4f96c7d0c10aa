DATA_BITS = 35
DATA_MASK = (1 << DATA_BITS) - 1


def parity(value):
    return bin(value).count("1") & 1


def with_parity(data):
    data &= DATA_MASK
    return (parity(data) << DATA_BITS) | data


class Sram:
    def __init__(self):
        self.words = {}
        self.reads = 0
        self.writes = 0

    def write_pair(self, pair, data):
        self.words[2 * pair] = with_parity(data >> DATA_BITS)
        self.words[2 * pair + 1] = with_parity(data)
        self.writes += 1

    def read_pair(self, pair):
        self.reads += 1
        even = self.words.get(2 * pair, 0)
        odd = self.words.get(2 * pair + 1, 0)
        errors = (parity(even) << 1) | parity(odd)
        return ((even & DATA_MASK) << DATA_BITS) | (odd & DATA_MASK), errors

    def clear_range(self, first_word, count):
        for address in range(first_word, first_word + count):
            self.words.pop(address, None)
