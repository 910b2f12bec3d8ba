# Own checks on the ECO top
