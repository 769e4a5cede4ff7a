import random
import unittest

import mfec_model as model


def random_payload(source):
    return bytes(source.randrange(256) for _ in range(model.PAYLOAD_BYTES))


def live_scheduler(frames):
    scheduler = model.ReplayScheduler(quiet_frames=0)
    for sequence in range(frames):
        assert scheduler.decide() == ("live", sequence)
    return scheduler


class FieldTest(unittest.TestCase):

    def test_alpha_order(self):
        powers = {model.alpha_power(power) for power in range(255)}
        self.assertEqual(len(powers), 255)
        self.assertEqual(model.alpha_power(8), 0x1D)

    def test_multiply_inverse(self):
        for value in range(1, 256):
            inverse = model.alpha_power(255 - model.LOGARITHM[value])
            self.assertEqual(model.gf_multiply(value, inverse), 1)


class ReedSolomonTest(unittest.TestCase):

    def test_generator_roots(self):
        self.assertEqual(len(model.GENERATOR) - 1, 12)
        self.assertEqual(model.GENERATOR[0], 1)
        for root in range(12):
            self.assertEqual(model.evaluate(model.GENERATOR, model.alpha_power(root)), 0, root)
        for root in (12, 13, 254):
            self.assertNotEqual(model.evaluate(model.GENERATOR, model.alpha_power(root)), 0, root)

    def test_codeword_syndromes_zero(self):
        source = random.Random(7)
        for _ in range(50):
            message = [source.randrange(256) for _ in range(180)]
            parity = model.rs_encode(message)
            self.assertEqual(len(parity), 12)
            self.assertEqual(model.syndromes(message + parity), [0] * 12)

    def test_single_error_syndromes(self):
        source = random.Random(8)
        for _ in range(50):
            message = [source.randrange(256) for _ in range(180)]
            word = message + model.rs_encode(message)
            position = source.randrange(192)
            word[position] ^= source.randrange(1, 256)
            self.assertTrue(all(model.syndromes(word)), position)

    def test_unit_message_parity_is_generator(self):
        message = [0] * 179 + [1]
        self.assertEqual(model.rs_encode(message), model.GENERATOR[1:])


class ScramblerTest(unittest.TestCase):

    def test_recurrence(self):
        bits = model.prbs_bits(8 * 719)
        self.assertEqual(bits[:31], [1] * 31)
        for index in range(31, len(bits)):
            self.assertEqual(bits[index], bits[index - 31] ^ bits[index - 28], index)

    def test_first_bytes(self):
        self.assertEqual(model.PRBS[:4], bytes([0xFF, 0xFF, 0xFF, 0x7F]))
        words = model.build_frame(0, bytes(719))
        self.assertEqual(model.word_bytes(words[0])[:5], bytes([0x00, 0xFF, 0xFF, 0xFF, 0x7F]))

    def test_bit_order(self):
        bits = model.prbs_bits(8 * 719)
        for index in (7, 100, 718):
            expected = sum(bits[8 * index + bit] << bit for bit in range(8))
            self.assertEqual(model.PRBS[index], expected)

    def test_scramble_twice(self):
        payload = random_payload(random.Random(9))
        self.assertNotEqual(model.scramble(payload), payload)
        self.assertEqual(model.scramble(model.scramble(payload)), payload)


class FrameTest(unittest.TestCase):

    def test_round_trip(self):
        source = random.Random(10)
        for sequence in (0, 1, 127, 255):
            payload = random_payload(source)
            words = model.build_frame(sequence, payload)
            self.assertEqual(len(words), 64)
            self.assertTrue(all(0 <= word < 1 << 96 for word in words))
            self.assertEqual(model.parse_frame(words), (sequence, payload, True))

    def test_sequence_clear_and_payload_scrambled(self):
        words = model.build_frame(0xA5, bytes(719))
        frame = b"".join(model.word_bytes(word) for word in words)
        self.assertEqual(frame[0], 0xA5)
        self.assertEqual(frame[1:720], model.PRBS)

    def test_parity_lanes(self):
        words = model.build_frame(3, random_payload(random.Random(11)))
        frame = b"".join(model.word_bytes(word) for word in words)
        for encoder in range(4):
            message = [frame[12 * word + lane] for word in range(60) for lane in (encoder, encoder + 4, encoder + 8)]
            parity = model.rs_encode(message)
            for word in range(60, 64):
                for lane in range(encoder, 12, 4):
                    self.assertEqual(frame[12 * word + lane], parity[3 * (word - 60) + lane // 4])

    def test_corrupt_word_fails_parity(self):
        words = model.build_frame(5, random_payload(random.Random(12)))
        for word, bit in ((0, 0), (31, 50), (63, 95)):
            broken = list(words)
            broken[word] ^= 1 << bit
            self.assertFalse(model.parse_frame(broken)[2], (word, bit))


class StreamTest(unittest.TestCase):

    def stream(self, fill, words, available, frames):
        gearbox = model.Gearbox(words, fill, available)
        payloads = [gearbox.next_payload() for _ in range(frames)]
        return gearbox, payloads

    def test_round_trip_with_fill_escape_and_gaps(self):
        for fill in (0x00, 0x5A, 0xFF):
            source = random.Random(fill)
            marker = model.fill_word(fill)
            escape = model.escape_word(fill)
            words = [source.getrandbits(96) for _ in range(200)]
            for index in (0, 1, 40, 41, 42, 120, 199):
                words[index] = source.choice((marker, escape))
            gaps = {3, 4, 5, 59, 60, 130, 131}
            gearbox, payloads = self.stream(fill, words, lambda request: request not in gaps, 5)
            received = model.unpack_stream(payloads, fill)
            self.assertEqual(received, words)
            self.assertEqual(gearbox.escape_words, 7)
            self.assertGreaterEqual(gearbox.fill_words, len(gaps))

    def test_escape_slots(self):
        marker = model.fill_word(0x00)
        escape = model.escape_word(0x00)
        gearbox = model.Gearbox([7, marker, escape, 9], 0x00)
        slots = [gearbox.next_slot() for _ in range(7)]
        self.assertEqual(slots, [7, escape, marker, escape, escape, 9, marker])
        self.assertEqual((gearbox.escape_words, gearbox.fill_words), (2, 1))

    def test_escape_ignores_gap(self):
        marker = model.fill_word(0x00)
        escape = model.escape_word(0x00)
        gearbox = model.Gearbox([marker, 5], 0x00, lambda request: request != 1)
        slots = [gearbox.next_slot() for _ in range(3)]
        self.assertEqual(slots, [escape, marker, 5])

    def test_continuous_packing(self):
        words = list(range(1, 200))
        gearbox, payloads = self.stream(0x00, words, None, 2)
        stream = b"".join(model.word_bytes(word) for word in words)
        self.assertEqual(payloads[0] + payloads[1], stream[:2 * 719])
        self.assertEqual(gearbox.fill_words, 0)

    def test_partial_word_held(self):
        unpacker = model.StreamUnpacker(0x00)
        self.assertEqual(unpacker.push(model.word_bytes(77)[:5]), [])
        self.assertEqual(unpacker.push(model.word_bytes(77)[5:]), [77])


class Pam4Test(unittest.TestCase):

    def test_level_codes(self):
        for bits, level in ((0b00, 0), (0b01, 1), (0b11, 2), (0b10, 3)):
            for symbol in (0, 23, 47):
                self.assertEqual(model.pam4_map(bits << (2 * symbol)), level << (2 * symbol))

    def test_round_trip(self):
        source = random.Random(13)
        for _ in range(100):
            word = source.getrandbits(96)
            self.assertEqual(model.pam4_unmap(model.pam4_map(word)), word)


class SchedulerTest(unittest.TestCase):

    def test_live_frames_wrap(self):
        scheduler = model.ReplayScheduler(quiet_frames=0)
        sequences = []
        for _ in range(600):
            kind, sequence = scheduler.decide()
            self.assertEqual(kind, "live")
            sequences.append(sequence)
            self.assertTrue(scheduler.ack(sequence))
        self.assertEqual(sequences, [index % 256 for index in range(600)])

    def test_ring_full_resends_oldest(self):
        scheduler = live_scheduler(16)
        self.assertEqual(scheduler.decide(), ("resend", 0))
        self.assertEqual(scheduler.decide(), ("resend", 0))
        self.assertTrue(scheduler.ack(2))
        self.assertEqual(scheduler.decide(), ("live", 16))
        self.assertEqual(scheduler.decide(), ("live", 17))
        self.assertEqual(scheduler.decide(), ("live", 18))
        self.assertEqual(scheduler.decide(), ("resend", 3))
        self.assertEqual(scheduler.counters["frames_resend"], 3)

    def test_replay_before_resend(self):
        scheduler = live_scheduler(16)
        self.assertTrue(scheduler.nak(9))
        self.assertEqual(scheduler.decide(), ("replay", 9))
        self.assertEqual(scheduler.decide(), ("resend", 0))

    def test_replay_in_arrival_order(self):
        scheduler = live_scheduler(10)
        for sequence in (6, 2, 8):
            self.assertTrue(scheduler.nak(sequence))
        self.assertEqual([scheduler.decide() for _ in range(4)],
                         [("replay", 6), ("replay", 2), ("replay", 8), ("live", 10)])

    def test_acknowledged_entries_skipped(self):
        scheduler = live_scheduler(10)
        for sequence in (2, 2, 3, 3):
            scheduler.nak(sequence)
        self.assertEqual(scheduler.counters["naks"], 2)
        self.assertEqual(scheduler.counters["msg_dropped"], 2)
        self.assertEqual(scheduler.counters["nak_duplicate"], 2)
        self.assertTrue(scheduler.ack(3))
        self.assertTrue(scheduler.nak(5))
        self.assertEqual(scheduler.status()["queue"], 3)
        self.assertEqual(scheduler.decide(), ("replay", 5))
        self.assertEqual(scheduler.status()["queue"], 0)
        self.assertEqual(scheduler.decide(), ("live", 10))

    def test_stale_entry_behind_replay(self):
        scheduler = live_scheduler(10)
        scheduler.nak(7)
        scheduler.nak(1)
        scheduler.ack(4)
        self.assertEqual(scheduler.decide(), ("replay", 7))
        self.assertEqual(scheduler.status()["queue"], 1)
        self.assertEqual(scheduler.decide(), ("live", 10))

    def test_out_of_window_dropped(self):
        scheduler = live_scheduler(16)
        scheduler.ack(3)
        for sequence in range(16, 20):
            self.assertEqual(scheduler.decide(), ("live", sequence))
        # window is 4..19
        for sequence in (3, 20, 200):
            self.assertFalse(scheduler.ack(sequence), sequence)
            self.assertFalse(scheduler.nak(sequence), sequence)
        self.assertEqual(scheduler.counters["msg_dropped"], 6)
        self.assertTrue(scheduler.nak(4))
        self.assertTrue(scheduler.nak(19))
        self.assertFalse(scheduler.nak(19))
        self.assertTrue(scheduler.ack(19))
        self.assertFalse(scheduler.ack(19))
        self.assertEqual(scheduler.counters["msg_dropped"], 8)
        self.assertEqual(scheduler.status()["unacknowledged"], 0)

    def test_window_across_wrap(self):
        scheduler = model.ReplayScheduler(quiet_frames=0)
        for sequence in range(250):
            scheduler.decide()
            scheduler.ack(sequence)
        for _ in range(12):
            scheduler.decide()
        # window is 250..5
        self.assertFalse(scheduler.nak(249))
        self.assertFalse(scheduler.nak(6))
        self.assertTrue(scheduler.nak(3))
        self.assertTrue(scheduler.ack(1))
        self.assertEqual(scheduler.oldest, 2)
        self.assertEqual(scheduler.decide(), ("replay", 3))

    def test_nak_during_replay_requeued(self):
        scheduler = live_scheduler(6)
        scheduler.nak(2)
        self.assertEqual(scheduler.decide(), ("replay", 2))
        self.assertTrue(scheduler.nak(2))
        self.assertEqual(scheduler.decide(), ("replay", 2))

    def test_ack_during_replay(self):
        scheduler = live_scheduler(6)
        scheduler.nak(2)
        self.assertEqual(scheduler.decide(), ("replay", 2))
        self.assertTrue(scheduler.ack(2))
        self.assertFalse(scheduler.nak(2))
        self.assertEqual(scheduler.decide(), ("live", 6))

    def test_quiet_after_restart(self):
        scheduler = model.ReplayScheduler()
        events = [("ack", 0), ("nak", 0), "decide"] * 20 + ["decide"]
        slots = scheduler.run(events)
        self.assertEqual(slots, [("quiet", None)] * 20 + [("live", 0)])
        self.assertEqual(scheduler.counters["msg_dropped"], 40)
        self.assertEqual(scheduler.counters["nak_duplicate"], 0)

        slots = scheduler.run(["decide", "decide", ("nak", 1), "restart"])
        self.assertEqual(slots, [("live", 1), ("live", 2)])
        self.assertEqual(scheduler.status(),
                         {"unacknowledged": 0, "queue": 0, "quiet": 1, "next_sequence": 0})
        slots = scheduler.run(["decide"] * 21)
        self.assertEqual(slots, [("quiet", None)] * 20 + [("live", 0)])
        self.assertEqual(scheduler.counters["frames_live"], 1)


class DuplicateNakTest(unittest.TestCase):

    def counts(self, scheduler):
        return tuple(scheduler.counters[name] for name in ("naks", "msg_dropped", "nak_duplicate"))

    def test_repeats_before_the_decision(self):
        scheduler = live_scheduler(10)
        self.assertTrue(scheduler.nak(4))
        self.assertFalse(scheduler.nak(4))
        self.assertEqual(self.counts(scheduler), (1, 1, 1))
        self.assertTrue(scheduler.nak(6))
        self.assertFalse(scheduler.nak(6))
        self.assertFalse(scheduler.nak(4))
        self.assertEqual(self.counts(scheduler), (2, 3, 3))
        self.assertEqual(scheduler.decide(), ("replay", 4))
        self.assertFalse(scheduler.nak(6))
        self.assertEqual(self.counts(scheduler), (2, 4, 4))

    def test_nak_at_the_decision_that_takes_its_entry(self):
        scheduler = live_scheduler(10)
        scheduler.nak(4)
        self.assertFalse(scheduler.nak(4))
        self.assertEqual(scheduler.decide(), ("replay", 4))
        self.assertEqual(self.counts(scheduler), (1, 1, 1))
        self.assertEqual(scheduler.decide(), ("live", 10))

    def test_nak_after_the_replay_decision(self):
        scheduler = live_scheduler(10)
        scheduler.nak(4)
        self.assertEqual(scheduler.decide(), ("replay", 4))
        self.assertTrue(scheduler.nak(4))
        self.assertEqual(self.counts(scheduler), (2, 0, 0))
        self.assertEqual(scheduler.decide(), ("replay", 4))

    def test_other_drops_not_counted(self):
        scheduler = model.ReplayScheduler(quiet_frames=2)
        self.assertFalse(scheduler.nak(0))
        self.assertFalse(scheduler.nak(0))
        self.assertEqual(scheduler.run(["decide"] * 2 + ["decide"] * 10)[-1], ("live", 9))

        # outside the window, and an acknowledged entry still in the queue
        self.assertFalse(scheduler.nak(10))
        self.assertTrue(scheduler.nak(3))
        self.assertTrue(scheduler.nak(2))
        self.assertTrue(scheduler.ack(2))
        self.assertEqual(scheduler.decide(), ("replay", 3))
        self.assertEqual(scheduler.status()["queue"], 1)
        self.assertFalse(scheduler.nak(2))
        self.assertFalse(scheduler.ack(2))
        self.assertEqual(self.counts(scheduler), (2, 5, 0))

    def test_saturation_and_restart(self):
        scheduler = live_scheduler(4)
        scheduler.counters["nak_duplicate"] = 0xFFFD
        scheduler.nak(1)
        for _ in range(4):
            self.assertFalse(scheduler.nak(1))
        self.assertEqual(scheduler.counters["nak_duplicate"], 0xFFFF)
        self.assertEqual(scheduler.counters["msg_dropped"], 4)
        scheduler.restart()
        self.assertEqual(scheduler.counters["nak_duplicate"], 0)


class TransmitterTest(unittest.TestCase):

    def test_replay_is_identical(self):
        source = random.Random(14)
        words = [source.getrandbits(96) for _ in range(500)]
        transmitter = model.Transmitter(words, quiet_frames=0)
        events = ["decide"] * 5 + [("nak", 1), "decide", ("nak", 4), ("ack", 0)] + ["decide"] * 3
        slots = transmitter.run(events)
        kinds = [(kind, sequence) for kind, sequence, _ in slots]
        self.assertEqual(kinds, [("live", 0), ("live", 1), ("live", 2), ("live", 3), ("live", 4),
                                 ("replay", 1), ("replay", 4), ("live", 5), ("live", 6)])
        self.assertEqual(slots[5][2], slots[1][2])
        self.assertEqual(slots[6][2], slots[4][2])

        live = [model.parse_frame(frame) for kind, _, frame in slots if kind == "live"]
        self.assertTrue(all(parity_ok for _, _, parity_ok in live))
        self.assertEqual([sequence for sequence, _, _ in live], list(range(7)))
        received = model.unpack_stream([payload for _, payload, _ in live])
        self.assertEqual(received, words[:len(received)])
        self.assertEqual(len(received), 7 * 719 // 12)

    def test_restart_drops_partial_word(self):
        words = list(range(1, 200))
        transmitter = model.Transmitter(words, quiet_frames=0)
        first = transmitter.run(["decide"])[0]
        self.assertEqual(first[:2], ("live", 0))
        # frame 0 ends inside camera word 60, so the new stream starts with word 61
        slots = transmitter.run(["restart", "decide"])
        self.assertEqual(slots[0][:2], ("live", 0))
        _, payload, parity_ok = model.parse_frame(slots[0][2])
        self.assertTrue(parity_ok)
        self.assertEqual(model.unpack_stream([payload])[0], 61)
        self.assertEqual(transmitter.scheduler.status()["next_sequence"], 1)


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(model.crc8(b"123456789"), 0x4B)


if __name__ == "__main__":
    unittest.main()
