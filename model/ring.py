from fields import ModelError
from registers import IN_RESET

# Ring side
IDLE = 0
ACCESS = 1
RESPOND_HEADER = 2
RESPOND_DATA = 3

# Core side
WAITING = 0
CAPTURED = 1
PERFORMED = 2
ACKNOWLEDGED = 3


class CoreAccess:
    """Core side of the ring handshake, stepped on clk."""

    def __init__(self):
        # The answer registers have no reset and are unknown until the first answer
        self.response_status = None
        self.response_data = None
        self.node_ready_meta = 0
        self.node_ready_sync = 0
        self.ring_ready = 0
        self.reset()

    def reset(self):
        self.request_meta = 0
        self.request_sync = 0
        self.stage = WAITING
        self.write = 0
        self.address = 0
        self.data = 0
        self.sampled_status = 0
        self.sampled_data = 0
        self.acknowledge = 0
        self.core_active = 0

    def step(self, node, registers, status_word, in_reset):
        """Advance over one clk edge. Returns True when a flush starts at this edge."""
        flush = False
        request_sync = self.request_sync
        ring_ready = self.ring_ready
        if self.node_ready_sync:
            self.ring_ready = 1
        elif in_reset:
            self.ring_ready = 0
        self.node_ready_sync = self.node_ready_meta
        self.node_ready_meta = node.node_ready
        if in_reset:
            # An answer due at this edge is still loaded, though no acknowledge follows it
            if self.stage == PERFORMED:
                self.response_status = self.sampled_status
                self.response_data = self.sampled_data
            self.reset()
            return flush

        if self.stage == WAITING:
            if request_sync and ring_ready:
                self.write = node.header >> 27 & 1
                self.address = node.header & 0xFFC
                self.data = node.request_data
                self.stage = CAPTURED
        elif self.stage == CAPTURED:
            if self.write:
                self.sampled_status, flush = registers.write(self.address, self.data)
                self.sampled_data = 0
            else:
                self.sampled_status, self.sampled_data = registers.read(self.address, status_word)
            self.stage = PERFORMED
        elif self.stage == PERFORMED:
            self.response_status = self.sampled_status
            self.response_data = self.sampled_data
            self.acknowledge = 1
            self.stage = ACKNOWLEDGED
        elif not request_sync:
            self.acknowledge = 0
            self.stage = WAITING
        self.request_sync = self.request_meta
        self.request_meta = node.request
        self.core_active = 1
        return flush


class RingNode:
    """Ring node, stepped on ring_clk."""

    def __init__(self, node_number=1):
        self.node_number = node_number
        self.reset_meta = 0
        self.reset_sync = 0
        self.reset_stage1 = 0                   # distribution registers after the synchronizer
        self.reset_stage2 = 0
        self.ready_meta = 0                     # node_ready's own synchronizer, cleared by the first one
        self.node_ready = 0
        self.reset()

    def reset(self):
        self.second_word = 0
        self.taking = 0
        self.state = IDLE
        self.pending = 0
        self.request = 0
        self.header = 0
        self.request_data = 0
        self.answer_status = 0
        self.answer_data = 0
        self.acknowledge_meta = 0
        self.acknowledge_sync = 0
        self.active_meta = 0
        self.active_sync = 0
        self.out_valid = 0
        self.out_data = 0

    def outputs(self):
        return {"ring_out_valid": self.out_valid, "ring_out_data": self.out_data}

    def step(self, inputs, core):
        """Advance over one ring_clk edge, sampling the core's handshake registers now."""
        # Both synchronizers clear as ring_rst_n falls. The trace gives the pin only at ring
        # edges, so the core's edges before this one still saw node_ready high.
        if not inputs["ring_rst_n"]:
            self.reset_meta = self.reset_sync = 0
        if not self.reset_sync:
            self.ready_meta = self.node_ready = 0
        else:
            self.node_ready = self.ready_meta
            self.ready_meta = 1
        in_reset = not self.reset_stage2
        self.reset_stage2 = self.reset_stage1
        self.reset_stage1 = self.reset_sync
        self.reset_sync = self.reset_meta
        self.reset_meta = inputs["ring_rst_n"]
        if in_reset:
            self.reset()
            return

        valid = inputs["ring_in_valid"]
        data = inputs["ring_in_data"]
        header_word = valid and not self.second_word
        data_word = valid and self.second_word
        own_request = header_word and data >> 28 == self.node_number and not data >> 26 & 1
        forward = valid and not own_request and not (data_word and self.taking)

        # Output register: a response has priority over passing words
        if self.state == RESPOND_HEADER:
            self.out_valid = 1
            self.out_data = (self.header & 0xF800_0000) | 1 << 26 | self.answer_status << 24 \
                | (self.header & 0x00FF_FFFF)
        elif self.state == RESPOND_DATA:
            self.out_valid = 1
            self.out_data = self.answer_data
        else:
            self.out_valid = int(bool(forward))
            self.out_data = data if forward else 0

        # Request state
        if self.state == IDLE:
            if self.pending and not self.acknowledge_sync:
                self.pending = 0
                if self.active_sync:
                    self.request = 1
                    self.state = ACCESS
                else:
                    self.answer_status = IN_RESET
                    self.answer_data = 0
                    self.state = RESPOND_HEADER
        elif self.state == ACCESS:
            if self.acknowledge_sync:
                if core.response_status is None:
                    raise ModelError("the ring node stored an answer that the core had never loaded")
                self.request = 0
                self.answer_status = core.response_status
                self.answer_data = 0 if self.header >> 27 & 1 else core.response_data
                self.state = RESPOND_HEADER
            elif not self.active_sync:
                self.request = 0
                self.answer_status = IN_RESET
                self.answer_data = 0
                self.state = RESPOND_HEADER
        elif self.state == RESPOND_HEADER:
            self.state = RESPOND_DATA
        else:
            self.state = IDLE

        if own_request:
            self.header = data
        if data_word and self.taking:
            self.request_data = data
            self.pending = 1

        # Framing
        self.second_word = int(bool(header_word))
        if own_request:
            self.taking = 1
        elif data_word:
            self.taking = 0

        # Synchronizers
        self.acknowledge_sync = self.acknowledge_meta
        self.acknowledge_meta = core.acknowledge
        self.active_sync = self.active_meta
        self.active_meta = core.core_active
