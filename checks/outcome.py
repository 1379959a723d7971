import sys
import traceback


# FAIL lines as they are found, and one closing line with the verdict
class Outcome:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        print(f"FAIL {text}", flush=True)
        self.failures.append(text)

    def note(self, text):
        print(text, flush=True)

    def finish(self, summary):
        verdict = "FAIL" if self.failures else "PASS"
        if self.failures and not summary:
            summary = self.failures[0]
        print(f"{self.name}: {verdict}, {summary}", flush=True)
        return 1 if self.failures else 0


# a crash is a failure too
def run(name, main):
    outcome = Outcome(name)
    try:
        summary = main(outcome)
    except Exception as error:
        traceback.print_exc()
        outcome.fail(f"the check crashed: {error}")
        summary = ""
    sys.exit(outcome.finish(summary or ""))
