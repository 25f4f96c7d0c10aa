from collections import deque

from .layout import NPB

WORD_BYTES = 8
QUEUE_WORDS = NPB.EGRESS_QUEUE_WORDS
RELEASE_LIMIT = 2 * NPB.MAX_FRAME_WORDS
MIN_FRAME = 60
WIRE_OVERHEAD = 24
BYTE_TIME = 72
CYCLE = 100


def words(length):
    return (length + WORD_BYTES - 1) // WORD_BYTES


class Egress:
    def __init__(self, number):
        self.number = number
        self.used = 0
        self.frames = deque()
        self.link_free = 0
        self.peak = 0

    @property
    def free(self):
        return QUEUE_WORDS - self.used

    def fits(self, length):
        return words(length) <= self.free

    # a release starts a record only while the queue holds at most two maximum frames
    def release_fits(self, length):
        return self.used <= RELEASE_LIMIT and words(length) <= self.free

    def push(self, entry, length, now):
        start = max(now, self.link_free)
        end = start + (max(length, MIN_FRAME) + WIRE_OVERHEAD) * BYTE_TIME
        self.link_free = end
        self.used += words(length)
        self.peak = max(self.peak, self.used)
        # space comes free on the first clock after the last byte has left
        self.frames.append(((end // CYCLE + 1) * CYCLE, words(length), entry))

    def next_end(self):
        return self.frames[0][0] if self.frames else None

    def pop(self):
        end, size, entry = self.frames.popleft()
        self.used -= size
        return end, entry
